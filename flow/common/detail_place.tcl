# SETUP REPAIR AFTER PLACEMENT
# Hold is left for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
source $::env(ATC_COMMON)/supply_connect.tcl
