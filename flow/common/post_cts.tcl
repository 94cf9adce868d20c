# SRAM CLOCK PINS
foreach pair $::sram_clock_sinks {
  lassign $pair sram gate
  set net [[$gate findITerm CLK] getNet]
  [$sram findITerm clk] connect $net
  utl::info FLW 943 "[$sram getName] clocked from [$net getName]"
}

# BRANCH BALANCE
# The partitions delay their early gated branches. The top has one large
# gated branch, the register block, which is late, so its gate is moved up
# the tree instead.
if {$::env(DESIGN_NAME) eq "atc_top"} {
  source $::env(ATC_TOP_FLOW)/reg_clk_tap.tcl
}
source $::env(ATC_COMMON)/clock_balance.tcl

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival gives reference pins only once the tree is built, so the
# SDC is read again before the flow's own repair (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
source $::env(ATC_SDC)
estimate_parasitics -placement

# REPAIR
# The top's gated branches spread by up to 250 ps at FF after its tree, and
# hold repair there ran past the buffer limit on paths it could not mend, so
# the top repairs setup only until its tree is balanced.
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl
