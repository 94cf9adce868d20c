# HOLD ECO ON THE ROUTED DATABASE
# The corner sessions of the repair on the routed database pull on the same
# clock stages: on P26 the fast session mended a scan hop's hold with clock
# swaps, the slow session's skew pass swapped them back, and the hop read
# -6.3 ps at FF in sign-off, with every cell of its data path already at
# the slowest threshold voltage. After the repair, each endpoint still under
# the hold margin at FF gets delay buffers in front of its pin, placed
# beside it and routed incrementally, where its setup slack at FF is at
# least the fast sessions' guard.
#
# make atc_top-hold-eco runs it on the routed database. It is not yet a
# stage of the flow: on P27 its route stopped with DRT-1231 after 30
# minutes, before the retry below was written.
#
# Reads   RESULTS_DIR/5_2_route.odb, RESULTS_DIR/5_2_repair.spef
# Writes  RESULTS_DIR/5_2_route.odb, REPORTS_DIR/5_2_hold_eco.rpt

utl::set_metrics_stage "holdeco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CORNERS) ne "fast"} {
  utl::error FLW 957 "hold ECO: the fast corner alone is expected, CORNERS is '$::env(CORNERS)'"
}
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# TIMING
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_2_repair.spef
set ::clock_tree_built 1
source $::env(ATC_SDC)
if {[llength [get_clocks -quiet reg_clk]]} {
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
}

set margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 5.0}]
set setup_guard [expr {[info exists ::env(ROUTE_REPAIR_FAST_SETUP_GUARD)] ? $::env(ROUTE_REPAIR_FAST_SETUP_GUARD) : 150.0}]
set buffer_cell BUFx2_ASAP7_75t_R
set buffer_delay 10.0                    ;# ps at FF, a lower bound
set report [open $::env(REPORTS_DIR)/5_2_hold_eco.rpt w]
puts $report [format "before  hold %.1f ps, setup %.1f ps" [sta::worst_slack -min] [sta::worst_slack -max]]

# ENDPOINTS
# A path end is freed by the next timing query, so names and slacks are
# read out first.
set ends {}
foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 \
               -slack_max $margin] {
  lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set work {}
foreach item $ends {
  lassign $item name slack
  if {[get_ports -quiet $name] ne ""} {
    puts $report "skipped $name: an output port"
    continue
  }
  set setup [get_property [get_pins $name] slack_max]
  if {$setup < $setup_guard} {
    puts $report [format "skipped %s: setup slack %.1f ps" $name $setup]
    continue
  }
  lappend work [list $name [expr {int(ceil(($margin - $slack) / $buffer_delay))}] $slack]
}
utl::info FLW 958 "hold ECO: [llength $work] endpoints under $margin ps at FF to buffer"

if {[llength $work]} {
  # EDITS
  # Every existing cell is locked while the new buffers are legalized, and
  # placed again after, so that only the buffers move.
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set touched {}
  set index 0
  foreach item $work {
    lassign $item name count slack
    set pin [sta::sta_to_db_pin [get_pins $name]]
    lassign [$pin getAvgXY] found x y
    lappend touched [[$pin getNet] getName]
    for {set stage 0} {$stage < $count} {incr stage} {
      set buffer_name hold_eco_$index
      set net_name hold_eco_net_$index
      incr index
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $buffer_name -net_name $net_name
      lappend touched $net_name
    }
    puts $report [format "%s  %.1f ps, %d buffers" $name $slack $count]
  }
  foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement -verbose
  # A route can stop on a pin of an untouched net without an access point
  # (DRT-1231, on P27 head 2's RwD output station). A failed attempt lists
  # those nets, whose wires the next attempt destroys as well.
  set reroute_file $::env(RESULTS_DIR)/5_2_hold_eco_reroute.txt
  if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    lappend touched {*}[split [string trim [read $stream]] "\n"]
    close $stream
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco.rpt

  # ROUTING
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_hold_eco_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error $message
    }
    set stream [open $reroute_file a]
    foreach {line pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
      puts $stream [[$iterm getNet] getName]
    }
    close $stream
    utl::error FLW 956 "hold ECO: [expr {[llength $pins] / 2}] pins without access point, listed for the next attempt"
  }
  if {![design_is_routed]} {
    utl::error FLW 959 "hold ECO: unrouted nets remain"
  }
  estimate_parasitics -placement
  puts $report [format "after   %d buffers, hold %.1f ps on placement estimates for the new nets" \
    $index [sta::worst_slack -min]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
