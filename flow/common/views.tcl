# LOAD
# One corner is loaded (CORNERS), so each Liberty view gets that corner's
# own clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set mode [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : "func"}]

# In shift the SEQ views come from the copies in SHIFT_LIBERTY. OpenSTA
# passes no clock edge through the kit's own ICG with SE held high, which
# leaves every gated register untimed and the view without a check on
# scan_in.
if {$mode eq "shift"} {
  set key [string toupper $::env(CORNERS)]_LIB_FILES
  set libraries {}
  foreach library $::env($key) {
    if {[string match *_SEQ_* [file tail $library]]} {
      set library $::env(SHIFT_LIBERTY)/[file tail $library]
    }
    lappend libraries $library
  }
  set ::env($key) $libraries
}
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
# The mode's SDC (VIEWS_MODE, func by default) sits beside the functional
# one and is read unedited, as the sign-off reads it. The slow session
# writes it back out with plain numbers and reference pins for the
# hand-off, since an integrator's timer has no at_mean_arrival.
set corner $::env(CORNERS)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
set ::clock_tree_built 1
source [file dirname $::env(ATC_SDC)]/$mode.sdc
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views_dir/$::env(DESIGN_NAME)_$mode.sdc
}

# write_timing_model counts a port's driving cell into every arc from it
# (25 ps on the clock port), and the top drives each pin with its own
# cells, so the views are written without them. OpenSTA has no command to
# unset a driving cell, so its setter is given none.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall min_max
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
# The functional views keep the names that the top and its sign-off read.
set name $::env(DESIGN_NAME)
if {$mode ne "func"} {
  append name _$mode
}
write_timing_model -scene $corner $views_dir/${name}_$corner.lib
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$::env(DESIGN_NAME).lef
  if {$stage eq "6_final"} {
    file copy -force $::env(RESULTS_DIR)/6_final.gds $views_dir/$::env(DESIGN_NAME).gds
  }
}
