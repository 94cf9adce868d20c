# REPAIR ON THE ROUTED DATABASE
# Setup read at sign-off on extracted wires differs from the flow's last
# repair, which saw global-route estimates: on the release run the slice
# missed by 28.4 ps on its SRAM read into the decide registers, and on T17
# the table by 61.6 ps on a decode that had met on the global route. This
# stage times the detailed router's own database (5_2_drt.odb, kept by
# make) on wires extracted with the platform's OpenRCX rules, read for each
# corner, with the level's SDC read again on the extracted tree, and
# repairs by threshold-voltage swaps only. The R, L and SL masters of a
# cell differ only in their threshold-voltage layers, with the same size
# and pins, so every wire stays as routed and no cell moves.
#
# It runs in two sessions (ROUTE_REPAIR_STEP). OpenRCX rewrites the wires
# that it extracts (on T18 it shortened 20,391 of them, and sign-off then
# read 4,000 corner-spacing errors), so the extraction session only writes
# the SPEF, and the repair session reads it onto a fresh copy. The swaps
# are made on the database directly: repair_timing's own swap destroyed the
# wires of 168 nets that it touched on the same layout, which the router
# would have had to route again.
#
#   setup  on each failing path, cells in order of their stage delay, and
#          then the endpoint's own cell for its setup time, swap to the
#          next faster master (R, L, SL);
#   hold   on each failing path, cells, launching register included, swap
#          to the next slower master where their setup slack allows.
#   clock  on each endpoint still under the hold margin, clock cells above
#          the launching register slower, above the capturing one faster;
#          then on each endpoint still under the setup margin, the other
#          way round, within the port-register skew;
#   slew   the driver of each pin over its slew limit, faster.
#   A swap stands only if its endpoint gains and no other figure gets
#   worse: the worst setup and hold slacks stay at least at the lower of
#   their margin and their value before, and neither total negative slack
#   grows. On T18's table a register swapped for one endpoint otherwise
#   took its scan path to the next register from +3.6 to -25.6 ps at FF,
#   where its R master's clock to output came out faster than its L one's.
#
# A swap keeps the cell's function and size, so the flow's dont-use list,
# which keeps kinds and sizes of cells out of repair, does not bound it:
# the scan registers (SDF*) may change threshold voltage too.
#
# Reads   RESULTS_DIR/5_2_drt.odb, RESULTS_DIR/5_1_grt.sdc, the level's SDC
# Writes  RESULTS_DIR/5_2_repair.spef (extract), RESULTS_DIR/5_2_route.odb
#         and REPORTS_DIR/5_2_repair.rpt (repair)
# A level may add one-corner sessions (ROUTE_REPAIR_STEP corner, make's
# ROUTE_REPAIR_CORNERS_<level>), each on the previous session's 5_2_route.odb
# with one corner loaded and every clock pair timed: with the slow and the
# fast corner in one session, reg_clk takes the other corner's latency up to
# its gate, so the two-corner session leaves hold between core_clk and
# reg_clk out (flow_scope.tcl). On P24 sign-off then read one reg_clk to
# core_clk hold miss at every corner (-9.9 / -7.6 / -10.4 ps, the register
# block's command pulse into its core, whose launching register a setup
# swap had made SLVT) and one port register 47.4 ps from the mean at FF.
# A corner session runs the setup, hold, clock and skew passes, and no
# slew or gate pass; at the fast corner a data cell swaps slower for hold
# only with ROUTE_REPAIR_FAST_SETUP_GUARD ps of setup slack through it
# (default 150), since the slow corner's setup is not loaded there.
# Each corner session leaves the data cells of its near-critical paths
# (hold at the fast corner, setup at the slow one, within
# ROUTE_REPAIR_GUARD_PS, default 15) in a list that the later sessions do
# not swap: on P26 the slow session's swaps took a scan hop that the fast
# session had left at +5.0 ps of hold to -6.3 ps at FF in sign-off.
#
# Env     ROUTE_REPAIR_STEP          extract, repair or corner
#         ROUTE_REPAIR_SETUP_MARGIN  ps of setup margin (default 10)
#         ROUTE_REPAIR_HOLD_MARGIN   ps of hold margin (default 5)

utl::set_metrics_stage "routerepair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
set corner_step [expr {$::env(ROUTE_REPAIR_STEP) eq "corner"}]
if {$corner_step && [llength $::env(CORNERS)] != 1} {
  utl::error FLW 975 "route repair: a corner session needs one corner, CORNERS is '$::env(CORNERS)'"
}
load_design [expr {$corner_step ? "5_2_route.odb" : "5_2_drt.odb"}] 5_1_grt.sdc
set spef $::env(RESULTS_DIR)/5_2_repair.spef

if {$::env(ROUTE_REPAIR_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
} elseif {$::env(ROUTE_REPAIR_STEP) ni {repair corner}} {
  utl::error FLW 986 "route repair: ROUTE_REPAIR_STEP is '$::env(ROUTE_REPAIR_STEP)'"
}

proc env_or {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set setup_margin [env_or ROUTE_REPAIR_SETUP_MARGIN 10]
set hold_margin [env_or ROUTE_REPAIR_HOLD_MARGIN 5]
set report_file $::env(REPORTS_DIR)/5_2_repair[expr {$corner_step ? "_$::env(CORNERS)" : ""}].rpt
set hold_setup_guard [expr {$setup_margin + 20}]
if {$corner_step && $::env(CORNERS) eq "fast"} {
  set hold_setup_guard [env_or ROUTE_REPAIR_FAST_SETUP_GUARD 150]
}
set block [ord::get_db_block]

# CELLS HELD FOR THE OTHER CORNER
set guard_ps [env_or ROUTE_REPAIR_GUARD_PS 15]
set ::held_cells [dict create]
if {!$corner_step} {
  file delete {*}[glob -nocomplain $::env(RESULTS_DIR)/5_2_repair_held_*.txt]
} else {
  foreach held_file [glob -nocomplain $::env(RESULTS_DIR)/5_2_repair_held_*.txt] {
    if {$held_file eq "$::env(RESULTS_DIR)/5_2_repair_held_$::env(CORNERS).txt"} {
      continue
    }
    set stream [open $held_file]
    foreach name [split [string trim [read $stream]] "\n"] {
      dict set ::held_cells $name 1
    }
    close $stream
    utl::info FLW 963 "route repair: [dict size $::held_cells] cells held from swaps by [file tail $held_file]"
  }
}
proc held {inst} {
  return [dict exists $::held_cells [$inst getName]]
}

# PARASITICS AND CONSTRAINTS
# One extraction, read for each corner: the stock final report reads its
# SPEF once, which left fast-corner hold 6 ps off sign-off's. The port
# budgets count from the register nearest the mean clock arrival, which the
# SDC picks when it is read; it is read again so that the pick is made on
# the extracted tree, as sign-off makes it.
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(ATC_SDC)
if {!$corner_step} {
  source $::env(ATC_COMMON)/flow_scope.tcl
} elseif {[llength [get_clocks -quiet reg_clk]]} {
  # The flow's SDC, as ORFS wrote it after the clock tree, carries the
  # flow's own hold exceptions between the two clocks: lift them. (P25's
  # first corner sessions kept them, and timed no path from the register
  # block's command pulse into its core at all.)
  unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
  if {![llength [find_timing_paths -path_delay min -from [get_clocks reg_clk] -to [get_clocks core_clk] -endpoint_path_count 1]]} {
    utl::error FLW 974 "route repair: no hold path from reg_clk to core_clk is timed"
  }
}

proc figures {} {
  # in the platform's time unit, ps
  return [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
            [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# The next master of one footprint, faster (-1) or slower (+1): SL, L, R
proc vt_master {master step} {
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $order $index]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}

# Failing endpoints and the output pins along each one's worst path, with
# their stage delays, read out as names first, since a swap changes the
# timing that the path objects point into.
proc failing {kind margin} {
  set work {}
  foreach end [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 400 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set stages {}
    set last ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne "" && $last ne ""} {
        lappend stages [list [get_full_name $pin] [expr {$arrival - $last}]]
      }
      set last $arrival
    }
    set endpoint [get_property $end endpoint]
    lappend work [list [get_full_name $endpoint] $stages \
      [expr {[get_cells -quiet -of_objects $endpoint] ne ""}]]
  }
  return $work
}

# One pass over the failing endpoints of one kind: max swaps faster cells
# in order of stage delay, min swaps slower cells in path order.
proc swap_pass {kind margin setup_margin hold_margin tried_name} {
  global hold_setup_guard
  upvar $tried_name tried
  set block [ord::get_db_block]
  set step [expr {$kind eq "max" ? -1 : 1}]
  set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
  set swaps 0
  set work [failing $kind $margin]
  foreach item $work {
    lassign $item endpoint stages has_cell
    if {$kind eq "max"} {
      # the endpoint's own cell last, for the setup time of a faster master
      set stages [lsort -real -decreasing -index 1 $stages]
      if {$has_cell} {
        lappend stages [list $endpoint 0.0]
      }
    }
    foreach stage $stages {
      set slack [get_property [pin_or_port $endpoint] $property]
      if {$slack >= $margin} {
        break
      }
      set pin [get_pins [lindex $stage 0]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set key "$kind [$inst getName]"
      if {[$inst isDoNotTouch] || [dict exists $tried $key] || [held $inst]} {
        continue
      }
      set master [$inst getMaster]
      set other [vt_master $master $step]
      if {$other eq ""} {
        continue
      }
      # a slower cell needs setup slack through it
      if {$kind eq "min" && [get_property $pin slack_max] < $hold_setup_guard} {
        continue
      }
      dict set tried $key 1
      lassign [figures] setup tns hold hold_tns
      $inst swapMaster $other
      lassign [figures] new_setup new_tns new_hold new_hold_tns
      set gain [expr {[get_property [pin_or_port $endpoint] $property] - $slack}]
      if {$gain > 0
          && $new_setup >= min($setup_margin, $setup) && $new_tns >= $tns
          && $new_hold >= min($hold_margin, $hold) && $new_hold_tns >= $hold_tns} {
        incr swaps
      } else {
        $inst swapMaster $master
      }
    }
  }
  return [list [llength $work] $swaps]
}

lassign [figures] setup_before tns_before hold_before hold_tns_before
utl::info FLW 990 [format "route repair: before, setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
  $setup_before $tns_before $hold_before $hold_tns_before]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}
proc routed_nets {block} {
  set routed {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      lappend routed [$net getName]
    }
  }
  return $routed
}
set routed_before [routed_nets $block]

set tried [dict create]
set totals [dict create max 0 min 0]
foreach kind {max min} margin [list $setup_margin $hold_margin] {
  for {set pass 1} {$pass <= 6} {incr pass} {
    lassign [swap_pass $kind $margin $setup_margin $hold_margin tried] ends swaps
    utl::info FLW 989 "route repair: $kind pass $pass, $ends endpoints under $margin ps, $swaps swaps"
    dict incr totals $kind $swaps
    if {!$swaps} {
      break
    }
  }
}

# CLOCK GATES
# A clock gate heads its own subtree, so it is clocked 150 to 200 ps before
# the mean, and its enable checks are the tightest paths left once the data
# cells are fast: on S21 and T18 the one miss each was scan_en into a
# gate's SE pin (-0.6 and -1.8 ps at sign-off) through a scan enable tree
# already all SLVT, whose hold into the registers' SE pins bars a faster
# swap. The chain of balance stages ahead of such a gate drives that gate
# alone, so a slower master there clocks the gate and its registers a few
# ps later, as a balance stage would. The level holds the tree's cells from
# repair; these stages are released for this one swap, which stands under
# the same rule as every other, and at most two stages of a chain swap.
proc gate_chain {gate} {
  set stages {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $stages] < 8} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {![string match clock_balance* [$inst getName]] || $loads != 1} {
      break
    }
    lappend stages $inst
    set net [[$inst findITerm A] getNet]
  }
  return $stages
}

set gate_swaps 0
if {!$corner_step} {
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
               -slack_max $setup_margin] {
  set endpoint [get_property $end endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  if {$cell eq "" || ![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  lappend gate_ends [list [get_full_name $endpoint] [sta::sta_to_db_inst $cell]]
}
if {[info exists gate_ends]} {
  foreach item $gate_ends {
    lassign $item endpoint gate
    set swapped_here 0
    foreach stage [gate_chain $gate] {
      set slack [get_property [pin_or_port $endpoint] slack_max]
      if {$slack >= $setup_margin || $swapped_here >= 2} {
        break
      }
      set master [$stage getMaster]
      set slower [vt_master $master 1]
      if {$slower eq ""} {
        continue
      }
      set held [$stage isDoNotTouch]
      $stage setDoNotTouch 0
      lassign [figures] setup tns hold hold_tns
      $stage swapMaster $slower
      lassign [figures] new_setup new_tns new_hold new_hold_tns
      set gain [expr {[get_property [pin_or_port $endpoint] slack_max] - $slack}]
      if {$gain > 0
          && $new_setup >= min($setup_margin, $setup) && $new_tns >= $tns
          && $new_hold >= min($hold_margin, $hold) && $new_hold_tns >= $hold_tns} {
        incr gate_swaps
        incr swapped_here
      } else {
        $stage swapMaster $master
      }
      $stage setDoNotTouch $held
    }
  }
}
}
utl::info FLW 984 "route repair: $gate_swaps balance stages ahead of clock gates swapped slower"
dict incr totals max $gate_swaps

# CLOCK STAGES FOR HOLD
# On P20 the top's hold stage met hold at FF by 9.7 ps on the global route
# and the extracted wires took 109 endpoints to -22.0 ps: the estimate gave
# the tree's nets, which carry a double-spacing rule, 1.35 times their
# extracted capacitance at the median, so that registers came out 9 to 81 ps
# earlier than estimated, and a launching branch by up to 20 ps more than
# its capturing one (the register block's AXI stage into its core). Data
# cells slower by a swap could not make that up. Here, for each endpoint
# still under the hold margin, the clock cells above the launching register
# may swap slower, and those above the capturing register faster, each
# under the same rule as every other swap. The tree's cells are held from
# repair, and are released for the one swap.
proc clock_chain {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $stages] < 12} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      break
    }
    lappend stages $inst
    set input [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return $stages
}

proc register_clock_iterm {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} {
    return ""
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_swap {stage step endpoint property margin setup_margin hold_margin} {
  set master [$stage getMaster]
  set other [vt_master $master $step]
  if {$other eq "" || [held $stage]} {
    return 0
  }
  set slack [get_property [pin_or_port $endpoint] $property]
  set held [$stage isDoNotTouch]
  $stage setDoNotTouch 0
  lassign [figures] setup tns hold hold_tns
  $stage swapMaster $other
  lassign [figures] new_setup new_tns new_hold new_hold_tns
  set gain [expr {[get_property [pin_or_port $endpoint] $property] - $slack}]
  set kept [expr {$gain > 0
      && $new_setup >= min($setup_margin, $setup) && $new_tns >= $tns
      && $new_hold >= min($hold_margin, $hold) && $new_hold_tns >= $hold_tns}]
  if {!$kept} {
    $stage swapMaster $master
  }
  $stage setDoNotTouch $held
  return $kept
}

set clock_swaps 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set hold_ends {}
  foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
                 -slack_max $hold_margin] {
    set start [get_property $end startpoint]
    lappend hold_ends [list [get_full_name [get_property $end endpoint]] \
      [expr {[get_property $start direction] eq "input" ? "" : [get_full_name $start]}]]
  }
  set swaps 0
  foreach item $hold_ends {
    lassign $item endpoint start
    set sides {}
    if {$start ne ""} {
      set launch [register_clock_iterm $start]
      if {$launch ne ""} {
        lappend sides [list $launch 1]
      }
    }
    set capture [register_clock_iterm $endpoint]
    if {$capture ne ""} {
      lappend sides [list $capture -1]
    }
    foreach side $sides {
      lassign $side iterm step
      foreach stage [clock_chain $iterm] {
        if {[get_property [pin_or_port $endpoint] slack_min] >= $hold_margin} {
          break
        }
        set key "clock $step [$stage getName]"
        if {[dict exists $tried $key]} {
          continue
        }
        dict set tried $key 1
        incr swaps [clock_swap $stage $step $endpoint slack_min $hold_margin $setup_margin $hold_margin]
      }
    }
  }
  utl::info FLW 983 "route repair: clock pass $pass, [llength $hold_ends] hold endpoints under $hold_margin ps, $swaps clock stages swapped"
  incr clock_swaps $swaps
  if {!$swaps} {
    break
  }
}
dict incr totals min $clock_swaps

# PORT-REGISTER SKEW
# Sign-off holds every register on a port path within 5% of the period of
# its clock's mean arrival at each corner. P22 missed it at SS by 4.1 ps
# (49.6 against 45.45 ps): head 2's RwD output station, behind a chain of
# nine balance stages, stood 50 ps after the mean, and flat timing read the
# reset copy for u_slice3 and a head's walk registers 66 to 79 ps after the
# top's mean, at the edge of a partition. Where ROUTE_REPAIR_SKEW_PS is
# set, each register of the named clocks (ROUTE_REPAIR_SKEW_CLOCKS) further
# than that from its clock's mean at any loaded corner has the clock cells
# above it swapped, faster for a late one and slower for an early one. The
# arrivals are the ones that the SDC's port budgets count from (the midpoint
# of early and late at each register, macros left out). A swap stands if
# that register comes nearer, the summed excess over the threshold falls,
# the largest distance of any register stays within 0.5 ps of the largest
# before the pass, and no timing figure gets worse, as for every other
# swap. (Held to the running largest, a first try on P22 refused 130 of
# 148 swaps: each moves the mean a little, and with it the distance of a
# register at the far end that no swap reaches.)
proc skew_excess {clocks threshold} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set distance [dict create]
  foreach clock $clocks {
    if {![dict exists $all $clock]} {
      utl::error FLW 980 "route repair: no register arrival for clock $clock"
    }
    set pins [dict get $all $clock]
    set sums [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + $time}]
      }
    }
    set count [dict size $pins]
    dict for {pin corners} $pins {
      set worst 0.0
      dict for {corner time} $corners {
        # in seconds, as OpenSTA keeps them
        set d [expr {($time - [dict get $sums $corner] / $count) * 1e12}]
        if {abs($d) > abs($worst)} {
          set worst $d
        }
      }
      dict set distance [get_full_name $pin] $worst
    }
  }
  set largest 0.0
  set excess 0.0
  dict for {pin d} $distance {
    set largest [expr {max($largest, abs($d))}]
    set excess [expr {$excess + max(0.0, abs($d) - $threshold)}]
  }
  if {$largest > 1000.0} {
    utl::error FLW 977 [format "route repair: a register %.1f ps from its mean, the arrivals are misread" $largest]
  }
  return [list $distance $largest $excess]
}

set skew_threshold [env_or ROUTE_REPAIR_SKEW_PS ""]
set skew_clocks [env_or ROUTE_REPAIR_SKEW_CLOCKS core_clk]

# CLOCK STAGES FOR SETUP
# S26's routed repair left -43.3 ps at SS after 727 data swaps, on paths
# from ungated registers of the fill unit into the registers behind its
# decide gate: the launching clock arrived at 418.6 ps through the register
# trunk, the capturing one at 322.5 ps through the gate's own branch, on
# the same extracted wires. For each endpoint still under the setup margin,
# the clock cells above the capturing register and not above the launching
# one may swap slower, and those above the launching register and not above
# the capturing one faster, each under the same rule as every other swap.
# Where ROUTE_REPAIR_SKEW_PS is set, a swap also stands only if no register
# of the skew pass's clocks ends further from its mean than the larger of
# that threshold and the largest distance before this pass, so that the
# port-register skew that the next pass and sign-off check stays in bounds.
proc setup_clock_sides {endpoint start} {
  set capture [register_clock_iterm $endpoint]
  set launch [expr {$start eq "" ? "" : [register_clock_iterm $start]}]
  set capture_chain [expr {$capture eq "" ? {} : [clock_chain $capture]}]
  set launch_chain [expr {$launch eq "" ? {} : [clock_chain $launch]}]
  set sides {}
  foreach stage $capture_chain {
    if {[lsearch -exact $launch_chain $stage] < 0} {
      lappend sides [list $stage 1]
    }
  }
  foreach stage $launch_chain {
    if {[lsearch -exact $capture_chain $stage] < 0} {
      lappend sides [list $stage -1]
    }
  }
  return $sides
}

set setup_clock_swaps 0
set setup_clock_refused 0
if {$skew_threshold ne ""} {
  lassign [skew_excess $skew_clocks $skew_threshold] distance setup_skew_before excess
  set setup_skew_limit [expr {max($skew_threshold, $setup_skew_before)}]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set setup_ends {}
  foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1 \
                 -slack_max $setup_margin] {
    set start [get_property $end startpoint]
    lappend setup_ends [list [get_full_name [get_property $end endpoint]] \
      [expr {[get_property $start direction] eq "input" ? "" : [get_full_name $start]}]]
  }
  set swaps 0
  foreach item $setup_ends {
    lassign $item endpoint start
    foreach side [setup_clock_sides $endpoint $start] {
      lassign $side stage step
      if {[get_property [pin_or_port $endpoint] slack_max] >= $setup_margin} {
        break
      }
      set key "setup clock $step [$stage getName]"
      if {[dict exists $tried $key]} {
        continue
      }
      dict set tried $key 1
      set master [$stage getMaster]
      if {![clock_swap $stage $step $endpoint slack_max $setup_margin $setup_margin $hold_margin]} {
        continue
      }
      if {$skew_threshold ne ""} {
        lassign [skew_excess $skew_clocks $skew_threshold] new_distance new_largest new_excess
        if {$new_largest > $setup_skew_limit} {
          set held [$stage isDoNotTouch]
          $stage setDoNotTouch 0
          $stage swapMaster $master
          $stage setDoNotTouch $held
          incr setup_clock_refused
          continue
        }
      }
      incr swaps
    }
  }
  utl::info FLW 905 "route repair: setup clock pass $pass, [llength $setup_ends] setup endpoints under $setup_margin ps, $swaps clock stages swapped"
  incr setup_clock_swaps $swaps
  if {!$swaps} {
    break
  }
}
if {$skew_threshold ne ""} {
  utl::info FLW 906 "route repair: setup clock pass, $setup_clock_refused swaps taken back for port-register skew over [format %.1f $setup_skew_limit] ps"
}
dict incr totals max $setup_clock_swaps

# The clock swaps change which paths bind, and data swaps that an earlier
# pass refused (each cell is tried once) may stand now: the data setup
# passes run once more, each cell tried afresh. On S26's route the first
# passes and the clock pass left -1.5 ps at SS on one endpoint, its path
# still mostly RVT.
if {$setup_clock_swaps} {
  foreach key [dict keys $tried "max *"] {
    dict unset tried $key
  }
  for {set pass 1} {$pass <= 6} {incr pass} {
    lassign [swap_pass max $setup_margin $setup_margin $hold_margin tried] ends swaps
    utl::info FLW 907 "route repair: max pass $pass after the clock swaps, $ends endpoints under $setup_margin ps, $swaps swaps"
    dict incr totals max $swaps
    if {!$swaps} {
      break
    }
  }
}

set skew_swaps 0
set skew_refused [dict create]
if {$skew_threshold ne ""} {
  lassign [skew_excess $skew_clocks $skew_threshold] distance largest excess
  set skew_before $largest
  set far {}
  dict for {pin d} $distance {
    if {abs($d) > $skew_threshold} {
      lappend far [list $pin $d]
    }
  }
  utl::info FLW 979 [format "route repair: skew pass, %d registers over %.1f ps from their mean, largest %.1f ps" \
    [llength $far] $skew_threshold $largest]
  foreach item [lsort -real -decreasing -index 1 [lmap x $far {list [lindex $x 0] [expr {abs([lindex $x 1])}]}]] {
    set pin [lindex $item 0]
    set iterm [register_clock_iterm $pin]
    if {$iterm eq ""} {
      continue
    }
    foreach stage [clock_chain $iterm] {
      set d [dict get $distance $pin]
      if {abs($d) <= $skew_threshold} {
        break
      }
      set step [expr {$d > 0 ? -1 : 1}]
      set key "skew $step [$stage getName]"
      if {[dict exists $tried $key]} {
        continue
      }
      dict set tried $key 1
      set master [$stage getMaster]
      set other [vt_master $master $step]
      if {$other eq "" || [held $stage]} {
        continue
      }
      set held [$stage isDoNotTouch]
      $stage setDoNotTouch 0
      lassign [figures] setup tns hold hold_tns
      $stage swapMaster $other
      lassign [figures] new_setup new_tns new_hold new_hold_tns
      lassign [skew_excess $skew_clocks $skew_threshold] new_distance new_largest new_excess
      set reasons {}
      if {abs([dict get $new_distance $pin]) >= abs($d)} { lappend reasons nearer }
      if {$new_largest > $skew_before + 0.5} { lappend reasons largest }
      if {$new_excess >= $excess} { lappend reasons excess }
      if {$new_setup < min($setup_margin, $setup)} { lappend reasons setup }
      if {$new_tns < $tns} { lappend reasons setup_tns }
      if {$new_hold < min($hold_margin, $hold)} { lappend reasons hold }
      if {$new_hold_tns < $hold_tns} { lappend reasons hold_tns }
      foreach reason $reasons { dict incr skew_refused $reason }
      if {![llength $reasons]} {
        incr skew_swaps
        set distance $new_distance
        set largest $new_largest
        set excess $new_excess
      } else {
        $stage swapMaster $master
      }
      $stage setDoNotTouch $held
    }
  }
  set over 0
  dict for {pin d} $distance {
    if {abs($d) > $skew_threshold} {
      incr over
    }
  }
  utl::info FLW 978 [format "route repair: skew pass, %d clock stages swapped, largest distance %.1f ps before and %.1f ps after, %d registers still over %.1f ps" \
    $skew_swaps $skew_before $largest $over $skew_threshold]
  utl::info FLW 976 "route repair: skew pass, swaps refused for (reason count): $skew_refused"
}

# SLEW
# P20's sign-off read 30 pins over the 320 ps slew limit at SS, the worst
# 394.8 ps at an RVT inverter that drives a slice's input pin on its own,
# after the flow's repair had met the limit with a 20% margin on the
# global route. The driver of each pin over its limit may swap to the next
# faster master, which drives harder from the same footprint, if the pin's
# slew falls, no more pins go over and no timing figure gets worse.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

set slew_swaps 0
set slew_before [llength [slew_violators]]
for {set pass 1} {$pass <= ($corner_step ? 0 : 3)} {incr pass} {
  set swaps 0
  set violators [slew_violators]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set key "slew [$driver getName]"
    if {[dict exists $tried $key] || [$driver isDoNotTouch]} {
      continue
    }
    dict set tried $key 1
    set master [$driver getMaster]
    set faster [vt_master $master -1]
    if {$faster eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set count [sta::max_slew_violation_count]
    lassign [figures] setup tns hold hold_tns
    $driver swapMaster $faster
    lassign [figures] new_setup new_tns new_hold new_hold_tns
    if {[get_property $pin slew_max] < $slew && [sta::max_slew_violation_count] <= $count
        && $new_setup >= min($setup_margin, $setup) && $new_tns >= $tns
        && $new_hold >= min($hold_margin, $hold) && $new_hold_tns >= $hold_tns} {
      incr swaps
    } else {
      $driver swapMaster $master
    }
  }
  utl::info FLW 982 "route repair: slew pass $pass, [llength $violators] pins over their limit, $swaps drivers swapped faster"
  incr slew_swaps $swaps
  if {!$swaps} {
    break
  }
}
utl::info FLW 981 "route repair: pins over their slew limit, $slew_before before and [llength [slew_violators]] after"

# Every change must be a swap between masters of one footprint, and every
# routed net must keep its wire.
set swapped 0
dict for {name master} $masters_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "route repair removed $name"
  }
  set new [$inst getMaster]
  if {$new ne $master} {
    if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} {
      utl::error FLW 992 "route repair resized $name from [$master getName] to [$new getName]"
    }
    incr swapped
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  utl::error FLW 993 "route repair added [expr {[llength [$block getInsts]] - [dict size $masters_before]}] cells"
}
if {[routed_nets $block] ne $routed_before} {
  utl::error FLW 985 "route repair left a net without its wire"
}

# NEAR-CRITICAL CELLS FOR THE NEXT SESSIONS
# The data cells of each path within guard_ps of its limit, registers
# included. Clock stages are left free: held, they barred the slow
# session's skew pass on P26's database (55 registers over 38 ps, the
# largest 67.8 ps, left as they were).
if {$corner_step} {
  set kind [expr {$::env(CORNERS) eq "fast" ? "min" : "max"}]
  set near [dict create]
  foreach end [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 2000 \
                 -endpoint_path_count 1 -slack_max $guard_ps] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && ![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        dict set near [get_full_name $cell] 1
      }
    }
  }
  set stream [open $::env(RESULTS_DIR)/5_2_repair_held_$::env(CORNERS).txt w]
  puts $stream [join [dict keys $near] "\n"]
  close $stream
  utl::info FLW 964 [format "route repair: %d cells on %s paths within %.0f ps held for the next sessions" \
    [dict size $near] [expr {$kind eq "min" ? "hold" : "setup"}] $guard_ps]
}

lassign [figures] setup_after tns_after hold_after hold_tns_after
utl::info FLW 994 [format "route repair: after %d swaps (%d for setup, %d for hold, %d of them clock stages, %d for slew), setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
  $swapped [dict get $totals max] [dict get $totals min] $clock_swaps $slew_swaps $setup_after $tns_after $hold_after $hold_tns_after]

set stream [open $report_file w]
puts $stream [format "before  setup %.1f ps, TNS %.1f ps; hold %.1f ps, TNS %.1f ps" \
  $setup_before $tns_before $hold_before $hold_tns_before]
puts $stream [format "after   setup %.1f ps, TNS %.1f ps; hold %.1f ps, TNS %.1f ps; %d swaps, %d for setup, %d for hold (%d clock stages), %d for slew" \
  $setup_after $tns_after $hold_after $hold_tns_after $swapped [dict get $totals max] [dict get $totals min] $clock_swaps $slew_swaps]
puts $stream [format "clock   %d clock stages swapped for setup" $setup_clock_swaps]
puts $stream [format "skew    %d clock stages swapped toward the mean arrival" $skew_swaps]
puts $stream [format "slew    %d pins over their limit before the slew pass, %d after" $slew_before [llength [slew_violators]]]
close $stream
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_file

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
