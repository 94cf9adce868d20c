# SRAM CLOCK PINS
foreach pair $::sram_clock_sinks {
  lassign $pair sram gate
  set net [[$gate findITerm CLK] getNet]
  [$sram findITerm clk] connect $net
  utl::info FLW 943 "[$sram getName] clocked from [$net getName]"
}

# GATE DEPTH
# A clock gate that drives one buffer above its branch's leaf buffers has
# its enable checked a buffer earlier than it needs: on S24 miss entry 1's
# control gate drove one buffer above two leaves, its clock came about
# 115 ps before its registers', and its enable was the worst endpoint
# after the routed repair (-41.1 ps at SS). A level that sets
# GATE_FLATTEN_LEAVES lets each gate whose one buffer drives no more than
# that many leaf buffers drive them itself; its registers then come that
# buffer earlier, and the branch balance below adds the chain stages ahead
# of the gate that bring them back, which moves the enable's check as late.
# The edits are made on the database before any timing of this step; made
# after routing estimates they left the parasitics inconsistent for repair
# (EST-0104).
if {[env_var_exists_and_non_empty GATE_FLATTEN_LEAVES]} {
  set flattened 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    set below_net [[$root findITerm Y] getNet]
    set below {}
    foreach iterm [$below_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend below $iterm
      }
    }
    set leaves 1
    foreach iterm $below {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set leaves 0
      }
    }
    if {!$leaves || [llength $below] > $::env(GATE_FLATTEN_LEAVES)} {
      continue
    }
    foreach iterm $below {
      $iterm disconnect
      $iterm connect $gated
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below_net
    incr flattened
  }
  utl::info FLW 938 "$flattened clock gates drive their leaf buffers directly"
}

# BRANCH BALANCE
# The partitions delay their early gated branches. The top has one large
# gated branch, the register block, which is late, so its gate is moved up
# the tree instead.
if {$::env(DESIGN_NAME) eq "atc_top"} {
  source $::env(ATC_TOP_FLOW)/reg_clk_tap.tcl
}
source $::env(ATC_COMMON)/clock_balance.tcl
if {$::env(DESIGN_NAME) eq "atc_top"} {
  source $::env(ATC_TOP_FLOW)/partition_clock.tcl
}
# A level's own clock steps, after the common balance
if {[env_var_exists_and_non_empty LEVEL_CLOCK_TCL]} {
  source $::env(LEVEL_CLOCK_TCL)
}

# PORT BUDGETS AFTER THE TREE
# at_mean_arrival gives reference pins only once the tree is built, so the
# SDC is read again before the flow's own repair (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
source $::env(ATC_SDC)
source $::env(ATC_COMMON)/flow_scope.tcl
estimate_parasitics -placement

# REPAIR
# The top's gated branches spread by up to 250 ps at FF after its tree, and
# hold repair there ran past the buffer limit on paths it could not mend, so
# the top repairs setup only until its tree is balanced.
# SLEW AND CAPACITANCE
# scan_order.tcl restitches the chains after the placement's repair_design,
# and at the top some new hops reached 1.15 ns of slew on SI pins (330 pins
# over 320 ps at SS in P14's sign-off). Design rules are repaired again here.
repair_design_helper

# At the top the input registers of the head strips start 60 to 114 ps short
# of hold against their ports' zero minimum input delay, about three buffers
# each, and the stock limit of 20% more instances stopped repair (RSZ-0060).
if {$::env(DESIGN_NAME) eq "atc_top"} {
  repair_timing_helper -max_buffer_percent 60
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
source $::env(ATC_COMMON)/supply_connect.tcl
