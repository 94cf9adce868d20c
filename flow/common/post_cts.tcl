# SRAM CLOCK PINS
foreach pair $::sram_clock_sinks {
  lassign $pair sram gate
  set net [[$gate findITerm CLK] getNet]
  [$sram findITerm clk] connect $net
  utl::info FLW 943 "[$sram getName] clocked from [$net getName]"
}

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival gives reference pins only once the tree is built, so the
# SDC is read again before the flow's own repair (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
source $::env(ATC_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl
