# REPAIR ON THE ROUTED DATABASE
# Setup read at sign-off on extracted wires differs from the flow's last
# repair, which saw global-route estimates: on the release run the slice
# missed by 28.4 ps on its SRAM read into the decide registers, and on T17
# the table by 61.6 ps on a decode that had met on the global route. This
# stage times the detailed router's own database (5_2_drt.odb, kept by
# make) on wires extracted with the platform's OpenRCX rules, read for each
# corner, with the level's SDC read again on the extracted tree, and
# repairs by threshold-voltage swaps only. A swap keeps a cell's footprint,
# pins and place, so every wire stays as routed and no cell moves; a stage
# that moved cells would need the router again.
#
#   setup  repair_timing's swap to a faster threshold voltage, on cells
#          whose hold slack keeps a guard band: on T18's table the swaps
#          took a scan enable buffer tree faster and its hold into SE pins
#          from -1.0 to -23.6 ps at sign-off.
#   hold   a swap to a slower threshold voltage on a cell of a failing hold
#          path, launching register included, where the cell's setup slack
#          allows it; each swap is kept only if the path gains, the worst
#          setup slack stays at the margin, and the worst hold slack and
#          the total negative hold slack get no worse.
#
# A swap keeps the cell's function and size, so the flow's dont-use list,
# which keeps kinds and sizes of cells out of repair, does not bound it:
# the scan registers (SDF*) may change threshold voltage too.
#
# Reads   RESULTS_DIR/5_2_drt.odb, RESULTS_DIR/5_1_grt.sdc, the level's SDC
# Writes  RESULTS_DIR/5_2_route.odb, REPORTS_DIR/5_2_repair.rpt
# Env     ROUTE_REPAIR_SETUP_MARGIN  ps of setup margin (default 10)
#         ROUTE_REPAIR_HOLD_MARGIN   ps of hold margin (default 5)
#         ROUTE_REPAIR_HOLD_GUARD    ps of hold slack that a cell must keep
#                                    to be swapped faster (default 30)

utl::set_metrics_stage "routerepair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set setup_margin [env_or ROUTE_REPAIR_SETUP_MARGIN 10]
set hold_margin [env_or ROUTE_REPAIR_HOLD_MARGIN 5]
set hold_guard [env_or ROUTE_REPAIR_HOLD_GUARD 30]
set report_file $::env(REPORTS_DIR)/5_2_repair.rpt
set spef $::env(RESULTS_DIR)/5_2_repair.spef
set block [ord::get_db_block]

# EXTRACTION
# One extraction, read for each corner: the stock final report reads its
# SPEF once, which left fast-corner hold 6 ps off sign-off's.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read; it is read again here so that the
# pick is made on the extracted tree, as sign-off makes it.
set ::clock_tree_built 1
source $::env(ATC_SDC)
source $::env(ATC_COMMON)/flow_scope.tcl

proc figures {} {
  # in the platform's time unit, ps
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Slower and faster masters of one footprint: *_SL, *_L and *_R
proc vt_master {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $order $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
    return ""
  }
  return $other
}

proc inst_of {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

lassign [figures] setup_before tns_before hold_before
utl::info FLW 990 [format "route repair: before, setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
  $setup_before $tns_before $hold_before]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# A swap marks its nets dirty for the global router, whose callback on the
# loaded database stopped with signal 11 outside an incremental session;
# the session only refreshes the guides of those nets, not their wires.
global_route -start_incremental

# SETUP
# Cells on paths with little hold slack are held for the swap. The tree's
# cells that the level holds stay held.
set guarded {}
if {$setup_before < $setup_margin} {
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
      if {$slack ne "" && $slack ne "INF" && $slack < $hold_guard} {
        $inst setDoNotTouch 1
        lappend guarded $inst
        break
      }
    }
  }
  utl::info FLW 987 "route repair: [llength $guarded] cells within $hold_guard ps of hold held from the setup swaps"
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_last_gasp -max_passes 20 -verbose
  foreach inst $guarded {
    $inst setDoNotTouch 0
  }
}
lassign [figures] setup_mid tns_mid hold_mid
utl::info FLW 988 [format "route repair: after the setup swaps, setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
  $setup_mid $tns_mid $hold_mid]

# HOLD
# Failing hold paths, worst first; on each the first cell, launching
# register included, that has a slower master and the setup slack for it.
set hold_swaps 0
set hold_tried [dict create]
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}
for {set pass 1} {$pass <= 8} {incr pass} {
  # the paths are read out as names first, since a swap changes the timing
  # that the path objects point into
  set work {}
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
                 -slack_max $hold_margin] {
    set outputs {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend work [list [get_full_name [get_property $end endpoint]] $outputs]
  }
  if {![llength $work]} {
    break
  }
  set swapped_in_pass 0
  foreach item $work {
    lassign $item endpoint outputs
    set slack [get_property [pin_or_port $endpoint] slack_min]
    if {$slack >= $hold_margin} {
      continue
    }
    foreach name $outputs {
      set pin [get_pins $name]
      set inst [inst_of $pin]
      if {[$inst isDoNotTouch] || [dict exists $hold_tried [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      set slower [vt_master $master 1]
      if {$slower eq "" || [get_property $pin slack_max] < $setup_margin + 20} {
        continue
      }
      dict set hold_tried [$inst getName] 1
      set worst_setup [sta::worst_slack -max]
      set worst_hold [sta::worst_slack -min]
      set hold_tns [sta::total_negative_slack -min]
      $inst swapMaster $slower
      set gain [expr {[get_property [pin_or_port $endpoint] slack_min] - $slack}]
      # A cell's other paths count too: on T18's table a register swapped
      # for one endpoint took its scan path to the next register from
      # +3.6 to -25.6 ps at FF, where the R flop's clock to output came out
      # faster than the L flop's. The swap stands only if no slack gets worse.
      if {$gain <= 0 || [sta::worst_slack -max] < min($setup_margin, $worst_setup)
          || [sta::worst_slack -min] < $worst_hold || [sta::total_negative_slack -min] < $hold_tns} {
        $inst swapMaster $master
      } else {
        incr hold_swaps
        incr swapped_in_pass
        break
      }
    }
  }
  utl::info FLW 989 "route repair: hold pass $pass, [llength $work] endpoints under $hold_margin ps, $swapped_in_pass swaps"
  if {!$swapped_in_pass} {
    break
  }
}
global_route -end_incremental

# Every change must be a swap between masters of one footprint.
set swapped 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "route repair removed $name"
  }
  set new [$inst getMaster]
  if {$new ne $master} {
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
      utl::error FLW 992 "route repair resized $name from [$master getName] to [$new getName]"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  utl::error FLW 993 "route repair added [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells"
}

lassign [figures] setup_after tns_after hold_after
utl::info FLW 994 [format "route repair: after %d swaps (%d for hold), setup %.1f ps (TNS %.1f ps), hold %.1f ps" \
  $swapped $hold_swaps $setup_after $tns_after $hold_after]

set stream [open $report_file w]
puts $stream [format "before       setup %.1f ps, TNS %.1f ps, hold %.1f ps" $setup_before $tns_before $hold_before]
puts $stream [format "setup swaps  setup %.1f ps, TNS %.1f ps, hold %.1f ps" $setup_mid $tns_mid $hold_mid]
puts $stream [format "after        setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d swaps, %d of them for hold" \
  $setup_after $tns_after $hold_after $swapped $hold_swaps]
close $stream
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_file

check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
