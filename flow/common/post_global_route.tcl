# CLOCK BALANCE ON THE FLOW'S OWN GLOBAL ROUTE
# The tree step balances the branches on placement estimates (and the
# table once more on a global route of its own, in global_route.tcl), and
# the flow then routes the whole design again from scratch, so the tree is
# judged on other wires than it was balanced on. On the table's run on
# 2d94b9e the balance left every branch within half a stage of 561.2 ps,
# while on the flow's route the registers spread from 491.7 ps
# (result_valid and six other valid registers, a leaf of their own) to
# 609.9 ps at SS, and sign-off read 93.9 ps of port-register skew on T17;
# the slice's S23 read 117 ps. The branches are therefore balanced once
# more here, on the route that the detailed router follows, every edit
# routed incrementally, and timing is repaired again on the balanced tree:
# hold alone (the table), or setup and hold (POST_GRT_REPAIR = setup_hold,
# the slice, whose balance moves the clocks of near-critical paths).
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 950 "$released held clock buffers released for the balance"

# SRAM clock pins move with their gate's chain (clock_balance.tcl). A level
# whose pre-route script has not listed them finds each SRAM whose clock,
# through the SRAM clock shift's buffers (clock_sram*), hangs on a clock
# gate's input net; the shift's first buffer then stands for the SRAM.
if {![info exists ::sram_clock_sinks]} {
  set ::sram_clock_sinks {}
  foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set head $inst
    set net [[$inst findITerm clk] getNet]
    while 1 {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_sram* [[$driver getInst] getName]]} {
        break
      }
      set head [$driver getInst]
      set net [[$head findITerm A] getNet]
    }
    foreach iterm [$net getITerms] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend ::sram_clock_sinks [list $head [$iterm getInst]]
        break
      }
    }
  }
  utl::info FLW 952 "[llength $::sram_clock_sinks] SRAM clocks move with their gates"
}

set ::clock_balance_routed 1
source $::env(ATC_COMMON)/clock_balance.tcl

proc post_balance_repair {parasitics args} {
  estimate_parasitics $parasitics
  global_route -start_incremental
  # A repair that stops keeps what it changed, and the flow goes on with a
  # warning; the routed repair and sign-off judge the result.
  if {[catch {
    if {[env_var_equals POST_GRT_REPAIR setup_hold]} {
      repair_timing_helper
    } else {
      repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }
  } message]} {
    utl::warn FLW 955 "repair after the balance stopped: $message"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt {*}$args
}
post_balance_repair -global_routing

# On the repaired logic, clock gates whose enables fall short get chain
# stages ahead of them, and clock leaves whose registers' launches fall
# short take their clock from a level higher up, as far as their other
# paths and the port-register skew allow (gate_skew.tcl, for a level that
# sets GATE_SKEW_SLACK, the slice); timing is then repaired again.
if {[info exists ::env(GATE_SKEW_SLACK)]} {
  estimate_parasitics -global_routing
  source $::env(ATC_COMMON)/gate_skew.tcl
  # After its edits, repair on the incremental global route's parasitics
  # stopped with EST-0104 at its first move, and repair on placement
  # estimates added 417 hold buffers, after which the incremental route
  # ended with congestion (GRT-0116). The design is therefore routed
  # globally again from scratch, as the flow's own step does, before the
  # repair. That route ended with an overflow of 11 after its 30 extra
  # iterations (the first route of the stage needed 28), so the two routes
  # here allow congestion and leave what remains to the detailed router.
  if {$::gate_skew_edits} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_skew.rpt
    post_balance_repair -global_routing -allow_congestion
  }
}
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl

set held 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 951 "$held clock buffers held again"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
