# SCAN ENABLE TREE AND SHIFT-MODE HOLD, AHEAD OF THE GLOBAL ROUTE
# func.sdc holds scan_en at 0 and cuts every path from scan_in, so neither
# the flow's design-rule repair nor its hold repair sees the scan enable
# tree or the shift paths from the scan inputs. global_place.tcl builds the
# tree once; the clock tree, the regions' legalization and the hold repair
# move its loads after that. The release run's sign-off read 46 slew pins at
# SS, the worst 692.7 ps at the SE pin of a head's RwD output clock gate,
# and shift-mode hold of -69.0 ps at SS from scan_in[20] into a reset
# synchronizer's SI pin. The scan enable tree is repaired here, on
# placement estimates, with scan_en free and then held at 0 again.
set_propagated_clock [all_clocks]

# SLEW MARGIN
# The repairs on the global route work to half the slew limit, as the
# slice's do. On P26, with the stock margin of 20%, a reset copy's buffer
# drove 99 gates over 35 um and sign-off read 345.5 ps at FF on the routed
# wires (33 pins over 320 ps), where the global route had estimated it
# inside the limit.
set ::env(SLEW_MARGIN) 50

# ORFS sets the dont-use list only after this hook
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set scan_en [get_ports scan_en]
# design rules with scan_en free, so that its net is repaired
unset_case_analysis $scan_en
repair_design
set_case_analysis 0 $scan_en
# Shift-mode hold is left to the hold stage (hold_corner.tcl), which times
# one corner at a time on the global route. Here it was first repaired with
# scan_en held high, which times nothing behind a clock gate (OpenSTA
# passes no clock edge through a gate whose SE pin is held at 1), so it had
# no effect; with scan_en low, P24's first attempt found 2,274 functional
# hold misses (worst -143.1 ps) on this session's placement estimates, two
# corners loaded and the platform's clock wire RC, after the clock tree
# stage had met hold on its own estimates, and inserted 12,833 buffers.

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl
