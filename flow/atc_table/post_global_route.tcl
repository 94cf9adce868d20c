# CLOCK BALANCE ON THE FLOW'S OWN GLOBAL ROUTE
# global_route.tcl balances the branches on a global route of its own, and
# the flow then routes the whole design again from scratch, so the tree is
# judged on other wires than it was balanced on. In the run on 2d94b9e the
# balance left every branch within half a stage of 561.2 ps, while on the
# flow's route the registers spread from 491.7 ps (result_valid and six
# other valid registers, a leaf of their own) to 609.9 ps at SS, and
# sign-off read 93.9 ps of port-register skew on T17. The branches are
# therefore balanced once more here, on the route that the detailed router
# follows, every edit routed incrementally, and hold is repaired again on
# the balanced tree.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 950 "$released held clock buffers released for the balance"

set ::clock_balance_routed 1
source $::env(ATC_COMMON)/clock_balance.tcl

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt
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
