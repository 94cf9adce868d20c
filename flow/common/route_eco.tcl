# TIMING ECO ON THE ROUTED DATABASE
# The repair on the routed database only swaps threshold voltages, which
# keeps every wire. Where its setup or hold misses stay, this session
# repairs them once more on the extracted wires with sizing and buffers,
# legalizes only the new and resized cells, and routes the nets whose pins
# changed or moved again, incrementally. Cells that only changed threshold
# voltage keep their footprint and their wires.
#
# Reads   RESULTS_DIR/5_2_route.odb, RESULTS_DIR/5_2_repair.spef
# Writes  RESULTS_DIR/5_2_route.odb, REPORTS_DIR/5_2_route_eco.rpt
# Env     ROUTE_ECO_SETUP_MARGIN, ROUTE_ECO_HOLD_MARGIN  ps (default 10, 5)

utl::set_metrics_stage "routeeco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set setup_margin [env_or ROUTE_ECO_SETUP_MARGIN 10]
set hold_margin [env_or ROUTE_ECO_HOLD_MARGIN 5]

# TIMING
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair.spef
}
set ::clock_tree_built 1
source $::env(ATC_SDC)
source $::env(ATC_COMMON)/flow_scope.tcl
set report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt w]
puts $report [format "before  setup %.1f ps (%d endpoints), hold %.1f ps" [sta::worst_slack -max] \
  [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]] \
  [sta::worst_slack -min]]

# Its detailed route re-routes the whole block (S24: 1 h 18 min, after
# which sign-off read -47.7 ps on other paths, against the routed repair's
# -41.1 ps), so a database whose setup and hold already meet on the flow's
# extraction is left as it is.
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0} {
  puts $report "after   setup and hold meet: no ECO"
  close $report
  utl::info FLW 954 "route ECO: setup and hold meet, database left as it is"
  # the run script is read command by command, so return stops nothing here
  exit
}

# SNAPSHOT
proc footprint {master} {
  return [regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] ""]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set connections [dict create]
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# REPAIR
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Repair sees the extracted wires, and placement estimates on the nets that
# it changes: with the global router's parasitics it stopped on nets that
# the incremental route had not yet routed (RSZ-0074).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_repair.spef
}
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 400 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name record} $cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus [lindex $record 2]
  }
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    dict set moved $name 1
    continue
  }
  lassign [dict get $cells $name] print location
  if {$print ne [footprint [$inst getMaster]] || $location ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  # the incremental router has already dropped the wires of the nets
  # that repair changed
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set redo [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$redo} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set redo 1
        break
      }
    }
  }
  if {$redo} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
utl::info FLW 960 "route ECO: [dict size $moved] cells new, resized or moved, $touched more nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt

# ROUTING
# A route can stop on a pin of an untouched net without an access point
# (DRT-1231, seen on the top's hold ECO). Those nets lose their wires too,
# and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {![llength $pins] || $attempt == 3} {
    error $message
  }
  global_route -start_incremental
  foreach {line pin} $pins {
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  utl::warn FLW 962 "route ECO: [expr {[llength $pins] / 2}] pins without access point, their nets routed again"
}
if {![design_is_routed]} {
  utl::error FLW 961 "route ECO: unrouted nets remain"
}
puts $report [format "after   %d cells new, resized or moved, %d nets routed again" [dict size $moved] $touched]
close $report

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
