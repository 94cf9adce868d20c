# PARTITION CLOCK TRUNKS
# Each partition clocks its port registers an insertion delay after its
# core_clk pin. The pins were held off the tree (pre_cts.tcl), and each now
# gets a trunk of its own from the clock port: a buffer every trunk_step
# along an L-shaped path, first north or south beside the west edge, then
# east through the corridor that the pin faces. Delay stages at the head of
# the trunk then bring the pin to the mean arrival of the top's registers
# less the partition's budget, so that the registers on both sides of each
# partition edge are clocked together.

set trunk_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set trunk_step 50.0                     ;# um between trunk buffers
set corridor_offset 3.0                 ;# um from the partition edge into its corridor
set west_lane 6.0                       ;# um east of the clock port
set trunk_tolerance 10.0                ;# ps at SS, half a delay stage
set max_delay_stages 24

# ROUTED OFFSETS
# The trunks are tuned here on placement estimates, while the flat timing
# judges the routed and extracted clock. On P20, at SS, the top's registers
# arrived 32.3 ps earlier on the extracted wires than this stage's estimate
# (the tree's nets carry a double-spacing rule, and the extraction gave
# them 0.74 of the estimated capacitance and 0.72 of the resistance at the
# median), while the trunks, which carry no such rule, came out within
# -18 to +17 ps of theirs. Each partition pin therefore stood this many ps
# later behind the top's registers than it was tuned to (extracted less
# estimated offset from the top's register mean, P20, SS), and each trunk
# now aims that much earlier. The trunks' geometry does not change between
# runs, since it follows the fixed floorplan.
# Flat timing on P22, whose trunks aimed at P20's offsets (14.0, 47.1, 34.8,
# 48.9 and 46.1 ps), then read each partition's port registers against the
# top registers that face them, at the mean, at SS / FF: u_slice0 +28.2 /
# -1.8, u_slice1 +13.4 / +4.5, u_slice2 -2.7 / -28.1, u_slice3 -23.7 / -25.6
# and u_table -26.6 / -12.3 ps. Each offset moves by the shift that gives
# the smallest port-register spread at both corners on P22's arrivals (a
# trunk's shift at FF is about 0.62 of its shift at SS): +28, +13, -5, -20
# and -20 ps.
set ::routed_offset {u_slice0 42.2 u_slice1 60.1 u_slice2 29.8 u_slice3 28.9 u_table 26.1}
proc trunk_target {top_mean budgets level name} {
  set offset [expr {[dict exists $::routed_offset $name] ? [dict get $::routed_offset $name] : 0.0}]
  return [expr {$top_mean - [dict get $budgets $level] - $offset}]
}

set block [ord::get_db_block]
set db [ord::get_db]
set budgets [exec python3 $::env(ATC_TOP_FLOW)/clock_budget.py slow]

proc micron_xy {x y} {
  return [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}[micron_xy $x $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set master [sta::sta_to_db_master [get_property [get_cells -of_objects $pin] liberty_cell]]
    if {[$master isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# CLOCK PORT
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [ord::dbu_to_microns $port_x]
set port_y [ord::dbu_to_microns $port_y]

# TRUNKS
set trunk_master [$db findMaster $trunk_cell]
set trunks {}
foreach iterm $::partition_clock_pins {
  set inst [$iterm getInst]
  set name [$inst getName]
  set level [[$inst getMaster] getName]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set pin_y [ord::dbu_to_microns $pin_y]
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set y0 [ord::dbu_to_microns [$box yMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  set y1 [ord::dbu_to_microns [$box yMax]]

  # The last point lies in the corridor or channel just outside the pin's edge.
  if {abs($pin_y - $y0) < 1.0} {
    set end_x $pin_x
    set end_y [expr {$pin_y - $corridor_offset}]
  } elseif {abs($pin_y - $y1) < 1.0} {
    set end_x $pin_x
    set end_y [expr {$pin_y + $corridor_offset}]
  } elseif {abs($pin_x - $x0) < 1.0} {
    set end_x [expr {$pin_x - $corridor_offset}]
    set end_y $pin_y
  } else {
    set end_x [expr {$pin_x + $corridor_offset}]
    set end_y $pin_y
  }
  set lane_x [expr {$port_x + $west_lane}]
  set points {}
  set vertical [expr {abs($end_y - $port_y)}]
  set horizontal [expr {abs($end_x - $lane_x)}]
  set length [expr {$vertical + $horizontal}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    if {$distance <= $vertical} {
      set y [expr {$port_y + ($end_y > $port_y ? 1 : -1) * $distance}]
      lappend points [list $lane_x $y]
    } else {
      set x [expr {$lane_x + ($end_x > $lane_x ? 1 : -1) * ($distance - $vertical)}]
      lappend points [list $x $end_y]
    }
  }

  # Head buffer at the port, then the chain, then the pin
  set head [new_buffer $trunk_master ${name}_clock_trunk_0 $lane_x $port_y]
  [$head findITerm A] connect $port_net
  set driver $head
  set number 0
  foreach point $points {
    incr number
    set net [odb::dbNet_create $block ${name}_clock_trunk_net_$number]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    set driver [new_buffer $trunk_master ${name}_clock_trunk_$number {*}$point]
    [$driver findITerm A] connect $net
  }
  set net [odb::dbNet_create $block ${name}_clock_pin_net]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  $iterm connect $net
  lappend trunks [list $name $level $head]
  utl::info FLW 990 [format "%s: trunk of %d buffers over %.0f um to its clock pin at (%.1f, %.1f)" \
    $name [expr {$number + 1}] $length $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

# REGISTER TREE DELAY
# A trunk that cannot reach its pin by the target, such as the table's
# with its long budget, holds the top's registers back instead: delay
# stages go between the port and the root of the register tree until every
# trunk's pin is early enough.
set delay_master [$db findMaster $delay_cell]
set top_mean [top_register_mean]
set late 0.0
foreach trunk $trunks {
  lassign $trunk name level head
  set arrival [get_property [get_pins $name/core_clk] arrival_max_rise]
  set late [expr {max($late, $arrival - [trunk_target $top_mean $budgets $level $name])}]
}
set root_loads {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![string match *_clock_trunk_0 [$inst getName]]} {
    lappend root_loads $iterm
  }
}
set root_stages 0
set start_mean $top_mean
while {$late > $top_mean - $start_mean + $trunk_tolerance && $root_stages < $max_delay_stages} {
  set net [[lindex $root_loads 0] getNet]
  lassign [[[lindex $root_loads 0] getInst] getLocation] x y
  set stage [odb::dbInst_create $block $delay_master register_clock_delay_$root_stages]
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  set stage_net [odb::dbNet_create $block register_clock_delay_net_$root_stages]
  $stage_net setSigType CLOCK
  foreach iterm $root_loads {
    $iterm disconnect
    $iterm connect $stage_net
  }
  [$stage findITerm A] connect $net
  [$stage findITerm Y] connect $stage_net
  set root_loads [list [$stage findITerm A]]
  incr root_stages
  detailed_placement
  estimate_parasitics -placement
  set top_mean [top_register_mean]
}
utl::info FLW 995 [format "register tree: %d delay stages, top registers at %.1f ps (%.1f before), trunks %.1f ps late before" \
  $root_stages $top_mean $start_mean $late]

# TRUNK DELAY STAGES
# Each stage goes between the port and the head buffer, so a trunk is
# slowed where its wire is shortest.
foreach trunk $trunks {
  lassign $trunk name level head
  set target [trunk_target $top_mean $budgets $level $name]
  set pin [get_pins $name/core_clk]
  set stages 0
  while 1 {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {$target - $arrival}]
    if {$early <= $trunk_tolerance || $stages >= $max_delay_stages} {
      break
    }
    set input [$head findITerm A]
    set net [$input getNet]
    lassign [$head getLocation] x y
    set stage [odb::dbInst_create $block $delay_master ${name}_clock_delay_$stages]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set stage_net [odb::dbNet_create $block ${name}_clock_delay_net_$stages]
    $stage_net setSigType CLOCK
    $input disconnect
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    $input connect $stage_net
    set head $stage
    incr stages
    detailed_placement
    estimate_parasitics -placement
  }
  utl::info FLW 991 [format "%s: clock pin at %.1f ps, target %.1f ps (top registers %.1f less %.0f and %.1f routed offset), %d delay stages" \
    $name $arrival $target $top_mean [dict get $budgets $level] [dict get $::routed_offset $name] $stages]
  if {$early < -$trunk_tolerance} {
    utl::warn FLW 992 [format "%s: clock pin %.1f ps later than its target" $name [expr {-$early}]]
  }
}
