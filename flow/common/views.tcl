# LOAD
# One corner is loaded (CORNERS), so each Liberty view gets that corner's
# own clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# A view from before routing (VIEWS_STAGE, such as 4_cts) lets the top start
# early, on estimated wires.
set stage [expr {[info exists ::env(VIEWS_STAGE)] ? $::env(VIEWS_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc from it
# (25 ps on the clock port), and the top drives each pin with its own
# cells, so the views read a copy of the SDC without set_driving_cell.
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set source [open $::env(ATC_SDC)]
set text [read $source]
close $source
set count [regsub -all -line {^set_driving_cell .*$} $text {} text]
if {$count == 0} {
  utl::error FLW 961 "views: no set_driving_cell in $::env(ATC_SDC)"
}
set sdc_copy $views_dir/$::env(DESIGN_NAME)_views.sdc
set sink [open $sdc_copy w]
puts -nonewline $sink $text
close $sink
set ::clock_tree_built 1
source $sdc_copy
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set corner $::env(CORNERS)
write_timing_model -scene $corner $views_dir/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
  if {$stage eq "6_final"} {
    file copy -force $::env(RESULTS_DIR)/6_final.gds $views_dir/$::env(DESIGN_NAME).gds
  }
}
