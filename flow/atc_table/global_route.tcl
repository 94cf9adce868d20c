# LAYER ADJUSTMENT
# At the platform's 0.25 on every layer, global routing of the table with
# its hold buffers kept 50 to 130 tracks of overflow in the strips beside
# the index channel through 30 iterations. The table reserves 0.20.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# EDGE KEEP-OUT
source $::env(ATC_COMMON)/edge_keepout.tcl

# CLOCK BALANCE ON A GLOBAL ROUTE
# The tree step balances the clock branches on placement estimates. On T15
# those put the routed clock arrivals 14 ps rms and up to 54 ps off the
# extracted ones, because the router takes clock wires up to twice their
# length and partly onto M2 and M3, and they show no slew degradation at
# all (52 ps at the worst clock pin, against 94.5 ps extracted). A global
# route came within 7.5 ps rms and 23.5 ps, with the slews within 3 ps rms.
# The branches are therefore measured and topped up once more here, on a
# global route of their own, before the flow routes and repairs.
global_route -congestion_iterations 30 -allow_congestion

# The SRAMs hang on the clock net of a gate since the tree step, and move
# with that gate's chain.
set ::sram_clock_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::sram_clock_sinks [list $inst [$iterm getInst]]
      break
    }
  }
}

# insert_buffer legalizes each new buffer through the detailed placer, which
# must have been run once in the session.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set ::clock_balance_routed 1
source $::env(ATC_COMMON)/clock_balance.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl

# CLOCK CELLS
# The flow's repair after this route swapped seven buffers of the balanced
# tree to SLVT on T16 (the first two below the clock pin, and delaybuf_21,
# delaybuf_22 and three chain stages ahead of u_command_gate). That gate and
# its registers then came out 36 ps before the mean at SS, and its enable
# check from rst_n missed setup by 84.9 ps. The tree's buffers are therefore
# held from here on.
set held 0
foreach inst [[ord::get_db_block] getInsts] {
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
utl::info FLW 949 "$held clock buffers held from repair"

# The flow routes the design again from scratch, and its parasitics from
# that route stopped with EST-0104 while the estimates were still on this
# one, so they go back to placement first.
estimate_parasitics -placement
