# LIBRARIES AND NETLISTS
suppress_msg 1212
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
set_cmd_units -time ps -capacitance fF
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set parts $::env(FLAT_PARTS)
foreach {instance module spef} $parts {
  set cell [get_cells -quiet $instance]
  if {![llength $cell]} {
    error "$::env(FLAT_TOP) has no instance $instance"
  }
  if {[get_property $cell ref_name] ne $module || ![get_property $cell is_hierarchical]} {
    error "$instance is [get_property $cell ref_name], not the netlist of $module"
  }
}

# PARASITICS
# Each partition copy gets its own SPEF under its path, then the top's own nets, then the
# boundary nets joined across the partition pins, which replace both halves read before.
# They are read once only: a second -path read before any timing adds its capacitance again.
foreach {instance module spef} $parts {
  read_spef -path $instance $spef
}
read_spef $::env(FLAT_TOP_SPEF)
read_spef $::env(FLAT_STITCHED_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set out $::env(FLAT_OUT)
cd $::env(FLAT_ROOT)
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set summary [open $out/summary.txt w]
puts $summary "session $::env(FLAT_CORNER) $::env(FLAT_MODE)"
foreach clock [all_clocks] {
  puts $summary "clock [get_name $clock] [format %.3f [sta::time_sta_ui [$clock period]]]"
}

# ANNOTATION
report_parasitic_annotation -report_unannotated > $out/annotation.txt
set kind ""
set found {}
set loaded {}
set partial {}
set report [open $out/annotation.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set found $kind $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$kind eq "partially unannotated"} {
      lappend partial $name
    } elseif {$kind eq "unannotated"} {
      set driver [get_pins -quiet $name]
      if {![llength $driver]} {
        set driver [get_ports $name]
      }
      if {[llength [get_fanout -from $driver -pin_levels 1 -flat]] > 1} {
        lappend loaded $name
      }
    }
  } elseif {[regexp {^  \S+$} $line] || $line eq ""} {
    continue
  } else {
    error "annotation.txt: unparsed line '$line'"
  }
}
close $report
if {[dict size $found] != 2} {
  error "report_parasitic_annotation gave no counts"
}
puts $summary "annotation [llength $loaded] [llength $partial] [join [lrange [concat $loaded $partial] 0 4] ,]"

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  puts $summary "slack $check [format %.3f $worst] [format %.3f $total] $failing [sta::endpoint_count]"
  foreach end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary "path $check [format %.3f [sta::time_sta_ui [$end slack]]]\
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/$check.rpt
}

# PORT REGISTERS
# A register's arrival is the midpoint of the early and late arrival of its rising clock,
# less the time of the source edge. Macros and clock gates are not port registers.
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [$pin instance]
  if {[get_property [get_lib_cells -of_objects $instance] is_memory]} continue
  dict set registers [get_full_name $instance] $pin
}

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock edge]} {
      return ""
    }
    set source [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
    lappend times [expr {[$path arrival] - $source}]
  }
  return [sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2}]]
}

# Clock pins and pins held by case analysis are left out, judged by the leaf pins next to them.
proc boundary_pins {instance direction} {
  set found {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin direction] ne $direction} continue
    set neighbours [get_fanout -from $pin -pin_levels 1 -flat]
    if {$direction eq "output"} {
      set neighbours [get_fanin -to $pin -pin_levels 1 -flat]
    }
    set clocked 0
    set constant 1
    foreach leaf $neighbours {
      if {[get_property $leaf is_hierarchical]} continue
      if {[sta::is_clock $leaf]} { set clocked 1 }
      if {[sta::pin_sim_logic_value $leaf] ni {0 1}} { set constant 0 }
    }
    if {!$clocked && !$constant} {
      lappend found $pin
    }
  }
  return $found
}

proc register_pins {pins registers} {
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
    }
  }
  return $found
}

foreach {instance module spef} $parts {
  set inputs [boundary_pins $instance input]
  set outputs [boundary_pins $instance output]
  set reached {}
  if {[llength $inputs]} {
    lappend reached {*}[get_fanin -to $inputs -startpoints_only -flat]
    lappend reached {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend reached {*}[get_fanin -to $outputs -startpoints_only -flat]
    lappend reached {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  set sides [dict create inside {} outside {}]
  dict for {name pin} [register_pins $reached $registers] {
    set side [expr {[string match $instance/* $name] ? "inside" : "outside"}]
    dict set sides $side $name $pin
  }
  foreach side {inside outside} {
    set times {}
    set unclocked {}
    dict for {name pin} [dict get $sides $side] {
      set time [arrival $pin]
      if {$time eq ""} {
        lappend unclocked [get_full_name $pin]
      } else {
        lappend times [list $time [get_full_name $pin]]
      }
    }
    if {[llength $unclocked]} {
      puts $summary "unclocked $instance $side [llength $unclocked] [lindex $unclocked 0]"
    }
    if {![llength $times]} {
      puts $summary "skew $instance $side 0"
      continue
    }
    set times [lsort -real -index 0 $times]
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
    lassign [lindex $times 0] low low_pin
    lassign [lindex $times end] high high_pin
    puts $summary "skew $instance $side [llength $times] [format %.3f $low] [format %.3f $mean]\
      [format %.3f $high] $low_pin $high_pin"
  }
  puts $summary "boundary $instance [llength $inputs] [llength $outputs]"
}

# BOUNDARY PATHS
# With -through alone, find_timing_paths searches every endpoint of the design, a second or
# more a query at this size. Every path through a pin ends in the pin's fanout, so those
# endpoints are given with -to, which finds the same path in a few milliseconds.
# A path end is freed by the next find_timing_paths, so its figures are read at once.
set table [open $out/boundary.tsv.part w]
puts $table [join {pin direction setup setup_startpoint setup_endpoint hold hold_startpoint hold_endpoint} \t]
foreach {instance module spef} $parts {
  foreach direction {input output} {
    foreach pin [boundary_pins $instance $direction] {
      set row [list [get_full_name $pin] $direction]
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
}
close $table
file rename -force $out/boundary.tsv.part $out/boundary.tsv

puts $summary "done"
close $summary
