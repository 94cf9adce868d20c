# CLOCK BRANCH BALANCE
# The tree builder balances the branches behind clock gates only coarsely,
# and on the table they spread over 120 ps at SS. Every register must sit
# within 5% of the period of the mean arrival, since scan_en makes each one
# a port register. Each early branch therefore gets a chain of buffers
# ahead of its clock gate, so that the gate's enable check moves with the
# registers that it clocks. Ungated registers get their chain on their own
# leaf net. Chains use the tree's LVT so that they scale with it across
# corners.

set chain_cell BUFx2_ASAP7_75t_L
set leaf_cell BUFx12_ASAP7_75t_L
set leaf_slew 50.0                      ;# ps at SS
set cluster_gap 20.0                    ;# um between register groups of one leaf
set stage_delay 20.0                    ;# ps a stage at SS, first guess
set max_passes 6

set_propagated_clock [all_clocks]

# PARASITICS
# A level that sets ::clock_balance_routed has globally routed the design
# and balances on that route instead of placement estimates, which show no
# slew degradation on a wire. Every edit is then routed incrementally. The
# edits themselves are made on placement estimates, because the next timing
# query after edits on route parasitics stopped with EST-0104.
set ::clock_routed [expr {[info exists ::clock_balance_routed] && $::clock_balance_routed}]

proc clock_edit_begin {} {
  if {$::clock_routed} {
    estimate_parasitics -placement
    global_route -start_incremental
  }
}

proc clock_edit_end {} {
  if {$::clock_routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

if {$::clock_routed} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc clock_driver {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [sta::sta_to_db_master [get_property [get_cells -of_objects $pin] liberty_cell]]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_xy {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc pins_center {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Registers of one leaf, split wherever they lie more than gap apart along
# the leaf's longer side
proc register_groups {pins gap} {
  set points {}
  foreach pin $pins {
    lappend points [concat [pin_xy $pin] [list $pin]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set groups {}
  set group {}
  set last ""
  foreach point [lsort -real -index $axis $points] {
    set position [lindex $point $axis]
    if {$last ne "" && $position - $last > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group [lindex $point 2]
    set last $position
  }
  lappend groups $group
  return $groups
}

# LONG LEAVES
# Some leaf buffers stand tens of microns from their registers, which saw
# up to 110 ps of slew. Such a buffer moves among its registers, which keeps the leaf's
# delay, while an added buffer made them up to 50 ps late against the rest
# of their branch. The tree builder's dummy loads do not count. A leaf that
# also clocks a gate or an SRAM gets a buffer for each group of registers
# instead.
proc buffer_long_leaves {limit cell gap move} {
  set leaves [dict create]
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [get_nets -of_objects $pin]
      dict set leaves [get_full_name $net] $net
    }
  }
  set moved 0
  set added 0
  if {[dict size $leaves]} {
    clock_edit_begin
  }
  foreach net [dict values $leaves] {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set registers {}
    set others 0
    foreach pin $loads {
      if {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } elseif {![dummy_load [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
        incr others
      }
    }
    set driver [sta::sta_to_db_inst [get_cells -of_objects [clock_driver $net]]]
    if {$move && !$others && [string match BUF* [[$driver getMaster] getName]]} {
      lassign [pins_center $registers] x y
      $driver setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $driver setPlacementStatus PLACED
      incr moved
      continue
    }
    foreach group [register_groups $registers $gap] {
      insert_buffer -buffer_cell $cell -load_pins $group -buffer_name clock_leaf \
        -net_name clock_leaf_net -location [pins_center $group]
      incr added
    }
  }
  if {[dict size $leaves]} {
    clock_edit_end
  }
  utl::info FLW 975 "long clock leaves: $moved buffers moved, $added added"
}

buffer_long_leaves $leaf_slew $leaf_cell $cluster_gap 1

# BRANCHES
# A branch holds the registers that one clock gate reaches through buffers,
# or one group of the ungated registers of a leaf net. Its head is the set
# of pins that the next buffer of its chain drives: the gate's clock input,
# or the clock pins of the ungated registers.
set branch_pins [dict create]
set branch_head [dict create]
set gate_branch [dict create]
set ungated [dict create]
foreach pin [register_clock_pins] {
  set leaf [get_nets -of_objects $pin]
  set net $leaf
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      dict lappend ungated [get_full_name $leaf] $pin
      break
    }
    set gate [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $gate ref_name]]} {
      set key [get_full_name $gate]
      dict lappend branch_pins $key $pin
      dict set branch_head $key [get_pins -of_objects $gate -filter "name == CLK"]
      dict set gate_branch [sta::sta_to_db_inst $gate] $key
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == input"]]
    if {[llength $net] != 1} {
      utl::error FLW 971 "the clock of [get_full_name $pin] passes [get_full_name $gate], which is no buffer"
    }
  }
}
# A gate whose branch holds other gates (the top's reg_clk gate above the
# register block's stage gates) delays those gates' branches with its own if
# its chain stands ahead of it. Its own registers are therefore balanced on
# their leaf nets, like ungated ones. Chained ahead of the gate, the stage
# gates' registers ended 250 ps after the core registers at the top.
set parents 0
set gate_clocks [lmap key [dict values $gate_branch] {dict get $branch_head $key}]
foreach gate_clock $gate_clocks {
  set net [get_nets -of_objects $gate_clock]
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set key [get_full_name $cell]
      if {[dict exists $branch_pins $key]} {
        foreach pin [dict get $branch_pins $key] {
          dict lappend ungated [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict unset branch_pins $key
        dict unset branch_head $key
        incr parents
      }
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
utl::info FLW 976 "$parents clock gates with gates in their branch, balanced at their registers"

# The last stage of an ungated chain stands among its registers, and on
# the table one leaf reaches registers on both edges.
dict for {leaf pins} $ungated {
  set index 0
  foreach group [register_groups $pins $cluster_gap] {
    dict set branch_pins $leaf/$index $group
    dict set branch_head $leaf/$index $group
    incr index
  }
}
utl::info FLW 972 "[dict size $branch_pins] clock branches"

# An SRAM hung on a gate's clock net moves with that gate, so that it stays
# one gated branch ahead of the registers. Left behind, it took setup on
# the index SRAM's write data to -240.8 ps at SS before repair.
foreach pair $::sram_clock_sinks {
  lassign $pair sram gate
  if {![dict exists $gate_branch $gate]} {
    continue
  }
  set key [dict get $gate_branch $gate]
  if {![dict exists $branch_head $key]} {
    continue
  }
  set head [dict get $branch_head $key]
  foreach pin [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == input"] {
    if {[sta::sta_to_db_inst [get_cells -of_objects $pin]] eq $sram} {
      lappend head $pin
    }
  }
  dict set branch_head $key $head
}

proc branch_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# CHAINS
# Each pass measures the branches, adds the stages that the early ones lack
# at the stage delay last seen, and measures that delay again. The target
# stays at the latest branch as first measured, because a branch that ends
# up to half a stage past it would otherwise raise it on every pass. A stage
# that drives one pin stands at that pin's driver, and one that drives
# registers or an SRAM stands among them.
#
# A routed balance follows one on placement estimates, and a branch that
# the route shows late can give back stages from the top of its chain. Its
# target is therefore the lowest that every branch reaches with the stages
# that it has, rather than the latest branch.
proc chain_stages {head} {
  set stages {}
  set net [get_nets -of_objects [lindex $head 0]]
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match clock_balance* [get_full_name $cell]]} {
      break
    }
    lappend stages [sta::sta_to_db_inst $cell]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $stages
}

proc remove_stage {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set target ""
set added 0
set removed 0
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  set means [dict create]
  dict for {key pins} $branch_pins {
    dict set means $key [branch_mean $pins]
  }
  if {$target eq "" && !$::clock_routed} {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  } elseif {$target eq ""} {
    set chains [dict create]
    dict for {key mean} $means {
      dict set chains $key [chain_stages [dict get $branch_head $key]]
      set reach [expr {$mean - [llength [dict get $chains $key]] * $stage_delay}]
      if {$target eq "" || $reach > $target} {
        set target $reach
      }
    }
    clock_edit_begin
    dict for {key mean} $means {
      set stages [dict get $chains $key]
      set count [expr {min([llength $stages], int(($mean - $target) / $stage_delay + 0.5))}]
      if {$count > 0} {
        foreach inst [lrange $stages end-[expr {$count - 1}] end] {
          remove_stage $inst
          incr removed
        }
      }
    }
    clock_edit_end
    utl::info FLW 948 [format "%d chain stages taken out of late branches for a target of %.1f ps" $removed $target]
    dict for {key pins} $branch_pins {
      dict set means $key [branch_mean $pins]
    }
  }

  set planned [dict create]
  dict for {key mean} $means {
    set count [expr {int(($target - $mean) / $stage_delay + 0.5)}]
    if {$count > 0} {
      dict set planned $key $count
    }
  }
  if {![dict size $planned]} {
    break
  }

  clock_edit_begin
  dict for {key count} $planned {
    for {set i 0} {$i < $count} {incr i} {
      set head [dict get $branch_head $key]
      if {[llength $head] > 1} {
        set cell $leaf_cell
        set location [pins_center $head]
      } else {
        set cell $chain_cell
        set location [pin_xy [clock_driver [get_nets -of_objects $head]]]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $head -buffer_name clock_balance \
        -net_name clock_balance_net -location $location]
      dict set branch_head $key [get_pins -of_objects $buffer -filter "direction == input"]
      incr added
    }
  }

  clock_edit_end
  set steps {}
  dict for {key count} $planned {
    lappend steps [expr {([branch_mean [dict get $branch_pins $key]] - [dict get $means $key]) / $count}]
  }
  set steps [lsort -real $steps]
  set stage_delay [expr {max(5.0, [lindex $steps [expr {[llength $steps] / 2}]])}]
  utl::info FLW 973 [format "pass %d: %d branches short of %.1f ps, %d buffers so far, %.1f ps a stage" \
    $pass [dict size $planned] $target $added $stage_delay]
}
utl::info FLW 974 "$added clock balance buffers"

# Registers that a chain left on a long wire get a buffer among them, since
# moving a chain's last stage would undo its delay. A buffer added here puts
# its registers a stage behind their branch (70 and 80 ps after the mean at
# SS on the table's T15), so a level that balances again on a global route
# (CLOCK_BALANCE_ON_ROUTE) only counts the leaves, which that balance
# measures with their real slew before its chains.
if {$::clock_routed || [info exists ::env(CLOCK_BALANCE_ON_ROUTE)]} {
  set over 0
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > $leaf_slew} {
      incr over
    }
  }
  utl::info FLW 946 "$over register clock pins over $leaf_slew ps after the balance"
} else {
  buffer_long_leaves $leaf_slew $leaf_cell $cluster_gap 0
}
