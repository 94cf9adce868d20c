# SCAN ENABLE TREE AND SHIFT-MODE HOLD, AHEAD OF THE GLOBAL ROUTE
# func.sdc holds scan_en at 0 and cuts every path from scan_in, so neither
# the flow's design-rule repair nor its hold repair sees the scan enable
# tree or the shift paths from the scan inputs. global_place.tcl builds the
# tree once; the clock tree, the regions' legalization and the hold repair
# move its loads after that. The release run's sign-off read 46 slew pins at
# SS, the worst 692.7 ps at the SE pin of a head's RwD output clock gate,
# and shift-mode hold of -69.0 ps at SS from scan_in[20] into a reset
# synchronizer's SI pin. Both are repaired here, on placement estimates,
# with func.sdc's mode exceptions changed for each repair and then put
# back as func.sdc has them. The flow's own false hold paths between
# core_clk and reg_clk (flow_scope.tcl) stay in place.
set_propagated_clock [all_clocks]
# ORFS sets the dont-use list only after this hook
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set scan_en [get_ports scan_en]
set scan_in [get_ports scan_in*]
# design rules with scan_en free, so that its net is repaired
unset_case_analysis $scan_en
repair_design
# hold in shift mode, which sign-off checks: the scan inputs timed, scan_en
# back at 0. Held high, scan_en holds every clock gate's SE pin at 1, and
# OpenSTA then passes no clock edge through the gates, so the registers
# behind them, the reference register among them, have no clock arrival and
# no path from a scan input is timed (found on P22's global route). The SI
# pins' hold checks do not depend on SE, so func mode times the same paths.
# Their setup is left out: func.sdc's 450 ps budget does not apply in shift.
set_case_analysis 0 $scan_en
unset_path_exceptions -from $scan_in
set_false_path -setup -from $scan_in
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 60
unset_path_exceptions -setup -from $scan_in
set_false_path -from $scan_in

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl
