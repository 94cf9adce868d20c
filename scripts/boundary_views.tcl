# LIBRARIES AND NETLIST
# The partitions are leaf cells of their timing views here, as in the top's own sign-off.
suppress_msg 1212
foreach library $::env(BOUNDARY_LIBERTY) {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
read_verilog $::env(BOUNDARY_NETLIST)
link_design $::env(BOUNDARY_TOP)

foreach {instance module} $::env(BOUNDARY_PARTS) {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    error "$::env(BOUNDARY_TOP) has no instance $instance"
  }
  if {[get_property $cell ref_name] ne $module || [get_property $cell is_hierarchical]} {
    error "$instance is not a leaf cell of the view $module"
  }
}

read_spef $::env(BOUNDARY_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set out $::env(BOUNDARY_OUT)
cd $::env(BOUNDARY_ROOT)
source $::env(BOUNDARY_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# BOUNDARY PINS
# A pin counts when it is neither a clock nor held constant and its view gives it an arc.
# write_timing_model leaves out the arcs of pins that are tied or unread inside, which the
# flat run drops by their constant or missing leaf pins.
proc boundary_pins {instance} {
  set timed {}
  foreach edge [lindex [get_timing_edges -of_objects [get_cells $instance]] 0] {
    dict set timed [get_full_name [$edge from_pin]] 1
    dict set timed [get_full_name [$edge to_pin]] 1
  }
  set found {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[dict exists $timed [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# BOUNDARY PATHS
# The search is held to the endpoints in the pin's fanout, as in the flat run, which finds
# the same path some fifty times faster than -through alone.
# A path end is freed by the next find_timing_paths, so its figures are read at once.
set table [open $out/boundary.tsv.part w]
puts $table [join {pin direction setup setup_startpoint setup_endpoint hold hold_startpoint hold_endpoint} \t]
foreach {instance module} $::env(BOUNDARY_PARTS) {
  foreach pin [boundary_pins $instance] {
    set row [list [get_full_name $pin] [get_property $pin direction]]
    set reached [get_fanout -from $pin -endpoints_only -flat]
    foreach side {max min} {
      set ends {}
      if {[llength $reached]} {
        set ends [find_timing_paths -through $pin -to $reached -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1 -sort_by_slack]
      }
      if {![llength $ends]} {
        lappend row - - -
        continue
      }
      set end [lindex $ends 0]
      lappend row [format %.3f [sta::time_sta_ui [$end slack]]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
    }
    puts $table [join $row \t]
  }
}
close $table
file rename -force $out/boundary.tsv.part $out/boundary.tsv
