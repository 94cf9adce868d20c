# LOAD
# One corner is loaded (CORNERS), so each Liberty view gets that corner's
# own clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc,
# so the views read a copy of the SDC whose drivers leave the clock out.
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set source [open $::env(ATC_SDC)]
set text [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell .*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
  utl::error FLW 961 "views: expected one set_driving_cell on all_inputs in $::env(ATC_SDC), found $count"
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
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views_dir/$::env(DESIGN_NAME).gds
}
