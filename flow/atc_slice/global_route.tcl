# GLOBAL ROUTE LAYER ADJUSTMENT
# The first detailed-routing pass of run S15 left 15,621 violations, 4,629
# of them end-of-line keep-outs and 1,625 shorts on M2, where every pin is
# reached from M1, while the global route used 36.6% of the resources.
# M2 and M3 keep more room for pin access; the upper layers take the rest.
# With the clock gates driving their leaf buffers (S26), the incremental
# route after the global-route step's repair_design (1,024 buffers) ended
# one track over in four horizontal GCells in the slice's middle (GRT-0116),
# so M4 to M6 give up 15% instead of 20%.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.15

# SLEW MARGIN
# Global-route estimates read the worst slew of high-fanout nets 10 to 85%
# below the extracted wires. In S19 place8112 drove 89 AO21 pins with
# 184.6 ps at FF on global routes and 342.4 ps routed (25 pins over 320 ps),
# because its far loads sit 20 um from the driver. The repair after global
# routing works to half the limit.
set ::env(SLEW_MARGIN) 50

# EDGE KEEP-OUT
source $::env(ATC_COMMON)/edge_keepout.tcl

# CLOCK TRUNK SPACING
# On S23's extracted wires the replay, input and scan-end registers were
# clocked 50 to 90 ps after the mean at SS, and read without coupling
# capacitance they came 96 ps earlier on the worst path: its trunk nets ran
# beside signal wires in the crowded middle of the slice (delaybuf_24's net
# at 40.5 fF extracted, 24.7 fF on the global route). The tree builder gives
# its double-spaced rule to root nets only, so every clock net that clocks
# no register gets it here.
set block [ord::get_db_block]
set trunk_rule [lindex [$block getNonDefaultRules] 0]
set spaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match {*DF*} $master] || [string match {DLL*} $master])} {
      incr registers
    }
  }
  if {!$registers} {
    $net setNonDefaultRule $trunk_rule
    incr spaced
  }
}
utl::info FLW 953 "$spaced clock trunk nets spaced by [$trunk_rule getName]"
