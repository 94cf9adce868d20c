# THE FLOW'S OWN SCOPE OF REPAIR
# With the slow and the fast corner in one session, reg_clk takes the other
# corner's latency up to its gate, so the flow sees hold misses of 150 to
# 300 ps between core_clk and reg_clk that a one-corner analysis does not
# show, and hold repair on them ran past the buffer limit (RSZ-0060 after
# 4,807 buffers at the top). The flow therefore leaves hold between the two
# clocks to a stage that times one corner at a time (the top's hold stage)
# and to sign-off. Sign-off reads the level's SDC without this.
if {$::env(DESIGN_NAME) eq "atc_top"} {
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
}
