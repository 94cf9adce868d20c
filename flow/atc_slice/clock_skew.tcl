# LEAF BALANCE
# The branch balance evens out the mean of each gated branch, but the tree
# builder's own subtree behind u_req.u_match_gate split into two halves 40 ps
# apart (run S19), and the early half left the decide registers 55 ps ahead
# of the mean at sign-off. Every leaf net that ends early against the mean of
# all registers therefore gets a chain of its own, built like the branch
# chains.
set leaf_tolerance 10.0                 ;# ps at SS on placement estimates

proc leaf_groups {gap} {
  set leaves [dict create]
  foreach pin [register_clock_pins] {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set groups {}
  dict for {leaf pins} $leaves {
    lappend groups {*}[register_groups $pins $gap]
  }
  return $groups
}

# A gated branch whose latest leaf already ends late (u_fill.u_scan_gate,
# where a long-leaf buffer put one register 50 ps after the mean in S19)
# first loses chain stages ahead of its gate, and the leaf balance then
# raises its other leaves.
proc leaf_gate {pin} {
  set net [get_nets -of_objects $pin]
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [sta::sta_to_db_inst $cell]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}

set stage_delay 20.0                    ;# ps a stage at SS, first guess
set groups [leaf_groups $cluster_gap]
set leaf_target [branch_mean [concat {*}$groups]]
set latest [dict create]
foreach group $groups {
  set gate [leaf_gate [lindex $group 0]]
  if {$gate eq ""} {
    continue
  }
  set mean [branch_mean $group]
  if {![dict exists $latest $gate] || $mean > [dict get $latest $gate]} {
    dict set latest $gate $mean
  }
}
set trimmed 0
dict for {gate mean} $latest {
  set excess [expr {$mean - $leaf_target - 2 * $leaf_tolerance}]
  while {$excess > 0} {
    set clock_net [[$gate findITerm CLK] getNet]
    set chain [[$clock_net getFirstOutput] getInst]
    if {![string match clock_balance* [$chain getName]] || [$clock_net getITermCount] != 2} {
      break
    }
    set input_net [[$chain findITerm A] getNet]
    [$gate findITerm CLK] disconnect
    odb::dbInst_destroy $chain
    odb::dbNet_destroy $clock_net
    [$gate findITerm CLK] connect $input_net
    set excess [expr {$excess - $stage_delay}]
    incr trimmed
  }
}
if {$trimmed} {
  estimate_parasitics -placement
}
utl::info FLW 985 "$trimmed chain stages taken off ahead of late gates"

set groups [leaf_groups $cluster_gap]
set heads $groups
set leaf_target [branch_mean [concat {*}$groups]]
set leaf_added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set planned {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set mean [branch_mean [lindex $groups $index]]
    set count [expr {int(($leaf_target - $mean) / $stage_delay + 0.5)}]
    if {$mean < $leaf_target - $leaf_tolerance && $count > 0} {
      lappend planned [list $index $count $mean]
    }
  }
  if {![llength $planned]} {
    break
  }

  set steps {}
  foreach plan $planned {
    lassign $plan index count mean
    set head [lindex $heads $index]
    for {set i 0} {$i < $count} {incr i} {
      if {[llength $head] > 1} {
        set cell $leaf_cell
        set location [pins_center $head]
      } else {
        set cell $chain_cell
        set location [pin_xy [clock_driver [get_nets -of_objects $head]]]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $head -buffer_name clock_leaf_balance \
        -net_name clock_leaf_balance_net -location $location]
      set head [get_pins -of_objects $buffer -filter "direction == input"]
      incr leaf_added
    }
    lset heads $index $head
  }

  estimate_parasitics -placement
  foreach plan $planned {
    lassign $plan index count mean
    lappend steps [expr {([branch_mean [lindex $groups $index]] - $mean) / $count}]
  }
  set steps [lsort -real $steps]
  set stage_delay [expr {max(5.0, [lindex $steps [expr {[llength $steps] / 2}]])}]
  utl::info FLW 981 [format "leaf pass %d: %d leaves short of %.1f ps, %d buffers so far, %.1f ps a stage" \
    $pass [llength $planned] $leaf_target $leaf_added $stage_delay]
}
utl::info FLW 982 "$leaf_added leaf balance buffers"

# SRAM CLOCK SHIFT
# Each SRAM hangs on a clock gate's net, one gated branch ahead of the
# registers, for its read paths into the decide registers. Its write data
# from the fill queue then had 38 ps too little (S19). The clock pin of
# each SRAM is delayed by half the difference between its worst read and
# worst write slack, in whole stages, but never by more than the read paths
# can give. The write data is not repaired yet at this point and reads 60 to
# 80 ps worse than after repair. The clock pin loads 25 fF, so the stage next
# to it is a BUFx12 and the rest are BUFx2 at the driver.
set sram_stage 25.0                     ;# ps a stage at SS, first guess
set read_margin 10.0                    ;# ps left on the read paths
proc sram_slacks {sram} {
  set write 1e9
  set read 1e9
  foreach pin [get_pins -of_objects [get_cells $sram]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set write [expr {min($write, $slack)}]
    } else {
      set read [expr {min($read, $slack)}]
    }
  }
  return [list $read $write]
}

foreach pair $::sram_clock_sinks {
  set sram [[lindex $pair 0] getName]
  set clock_pin [get_pins $sram/clk]
  set head $clock_pin
  set shifted 0
  lassign [sram_slacks $sram] first_read first_write
  for {set pass 1} {$pass <= 3} {incr pass} {
    lassign [sram_slacks $sram] read write
    set shift [expr {min(($read - $write) / 2.0, $read - $read_margin)}]
    set count [expr {int($shift / $sram_stage)}]
    if {$count <= 0} {
      break
    }
    set before [get_property $clock_pin arrival_max_rise]
    for {set i 0} {$i < $count} {incr i} {
      if {$head eq $clock_pin} {
        set cell $leaf_cell
        set location [pin_xy $head]
      } else {
        set cell $chain_cell
        set location [pin_xy [clock_driver [get_nets -of_objects $head]]]
      }
      set buffer [insert_buffer -buffer_cell $cell -load_pins $head -buffer_name clock_sram \
        -net_name clock_sram_net -location $location]
      set head [get_pins -of_objects $buffer -filter "direction == input"]
      incr shifted
    }
    estimate_parasitics -placement
    set sram_stage [expr {max(5.0, ([get_property $clock_pin arrival_max_rise] - $before) / $count)}]
  }
  lassign [sram_slacks $sram] read write
  utl::info FLW 983 [format "%s: read and write slack %.1f and %.1f ps, %d stages, then %.1f and %.1f ps" \
    $sram $first_read $first_write $shifted $read $write]
}

# CLOCK CELLS HELD
# Repair after the tree swapped 14 clock buffers and balance stages ahead of
# the gates to SLVT in S19, which made the branches behind them 15 to 20 ps
# early after they had been balanced. Every buffer that drives a clock net is held
# from the tree on. The clock gates stay free, since repair must still
# buffer their enables (RSZ-3006 on a held gate). global_connect passes over
# held cells, so they are joined to the supply first.
global_connect
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
utl::info FLW 984 "$held clock cells held from repair"
