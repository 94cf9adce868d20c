# LOAD
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# FILLER CELLS
# The base was routed before its filler cells went in, so they are taken
# out for the route, which then analyses the same cell patterns for pin
# access as the base's did. They are placed again after routing and come
# back with the same names and places, since no other cell moves.
remove_fillers

proc flop_qn {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "ECO: [llength $found] flops match $pattern, expected one"
  }
  return [[[lindex $found 0] findITerm QN] getNet]
}

# Nearest spare of a master whose inputs all still sit on its cluster's tie net
proc free_spare {block master x y} {
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match spare_*_low [[$iterm getNet] getName]]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "ECO: no free spare $master"
  }
  return $best
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# RWD RIGHTS CHECK
# The flops have QN only. The write right's QN reaches the status logic at
# exactly one gate pin, besides the next flop's scan input, and that pin
# takes !rights_ok = !decide_write || decide_wdis instead. out_status,
# mc_status, mc_addr and wd_write all follow from that gate.
# Hold repair may put buffers on the scan path to the next flop (S22:
# hold11797), and a buffer whose loads are only scan inputs, through more
# such buffers, is part of that scan path, not a gate of the status logic.
proc scan_path_only {net depth} {
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
    } elseif {[string match BUF* [$master getName]]} {
      if {![scan_path_only [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]} {
        return 0
      }
    } else {
      return 0
    }
  }
  return 1
}
set write_n [flop_qn $block u_rwd.decide_write*]
set wdis_n [flop_qn $block u_rwd.decide_wdis*]
set targets {}
foreach iterm [$write_n getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential]} {
    continue
  }
  if {[string match BUF* [$master getName]] && [scan_path_only [[[$iterm getInst] findITerm Y] getNet] 1]} {
    continue
  }
  lappend targets $iterm
}
if {[llength $targets] != 1} {
  utl::error FLW 972 "ECO: decide_write reaches [llength $targets] gates, expected one"
}
set target [lindex $targets 0]
set write_driver [$write_n getFirstOutput]
set wdis_driver [$wdis_n getFirstOutput]
utl::info FLW 973 "ECO: [[$target getInst] getName]/[[$target getMTerm] getName] reads [$write_n getName]"

# SPARES
lassign [pin_location $write_driver] write_x write_y
lassign [pin_location $wdis_driver] wdis_x wdis_y
lassign [pin_location $target] target_x target_y
set inverter [free_spare $block INVx2_ASAP7_75t_R \
  [expr {($write_x + $target_x) / 2}] [expr {($write_y + $target_y) / 2}]]
lassign [$inverter getLocation] inverter_x inverter_y
set nand [free_spare $block NAND2x1_ASAP7_75t_R \
  [expr {($inverter_x + $wdis_x + $target_x) / 3}] [expr {($inverter_y + $wdis_y + $target_y) / 3}]]

# REWIRING
# The spares and their tie nets are do-not-touch, which odb enforces on
# connect, so the flag is lifted for the edit and kept off the two cells
# that now carry logic.
global_route -start_incremental

set touched [list $write_n $wdis_n]
foreach spare [list $inverter $nand] {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      set tie [$iterm getNet]
      $tie setDoNotTouch 0
      $iterm disconnect
      lappend touched $tie
    }
  }
}

set write_right [odb::dbNet_create $block u_rwd.eco_decide_write]
set rights_refused [odb::dbNet_create $block u_rwd.eco_rights_ok_n]
[$inverter findITerm A] connect $write_n
[$inverter findITerm Y] connect $write_right
[$nand findITerm A] connect $write_right
[$nand findITerm B] connect $wdis_n
[$nand findITerm Y] connect $rights_refused
$target disconnect
$target connect $rights_refused

set touched [lsort -unique $touched]
foreach net $touched {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# An ECO route can stop on a pin of an untouched net that has no access
# point (DRT-1231). A failed attempt lists those nets, whose wires are then
# destroyed as well so that the next attempt routes them afresh.
set reroute_file $::env(ECO_REROUTE_FILE)
if {[file exists $reroute_file]} {
  set stream [open $reroute_file]
  set names [lsort -unique [split [string trim [read $stream]] "\n"]]
  close $stream
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::warn FLW 979 "ECO: no net $name from $reroute_file"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $net
  }
}

foreach spare [list $inverter $nand] {
  utl::info FLW 974 "ECO: [$spare getName] ([[$spare getMaster] getName]) at [$spare getLocation]"
}
foreach net [concat $touched [list $write_right $rights_refused]] {
  utl::info FLW 975 "ECO: net [$net getName] rerouted"
}

# ROUTING
# No cell moves, so there is no legalization.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
} message]
set output [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {[llength $pins] == 0} {
    error $message
  }
  set stream [open $reroute_file a]
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    puts $stream [[$iterm getNet] getName]
  }
  close $stream
  utl::error FLW 978 "ECO: [expr {[llength $pins] / 2}] pins without access point, listed in $reroute_file for the next attempt"
}

# Diodes would add cells to a change that keeps every cell in place, so an
# antenna violation is reported and left to sign-off.
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  utl::warn FLW 977 "ECO: antenna violations, see eco_antennas.log"
}
if {![design_is_routed]} {
  utl::error FLW 976 "ECO: unrouted nets remain"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# RESULT
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
