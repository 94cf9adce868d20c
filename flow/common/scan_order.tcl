# RESTITCH SCAN CHAINS BY CLOCK GATE
# A chain that hops between flops of different clock gates gets a hold path
# across two branches of the tree at every hop. Each chain keeps an equal
# share of the flops from west to east, as scan_stitch.tcl made it, but its
# flops are now visited one clock gate group at a time.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set stripe_width [expr {4.0 * $dbu}]
source $::env(ATC_COMMON)/scan_ends.tcl

proc scan_port_net {block name} {
  # The net behind a port buffer, if the port has one
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set inst [$iterm getInst]
      if {[[$inst findITerm A] getNet] eq $net} {
        return [[$inst findITerm Y] getNet]
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return $net
}

proc serpentine {flops stripe_width} {
  set flops [lsort -integer -index 0 $flops]
  set x0 [lindex $flops 0 0]
  set order {}
  set stripe_members {}
  foreach flop $flops {
    dict lappend stripe_members [expr {int(([lindex $flop 0] - $x0) / $stripe_width)}] $flop
  }
  set turn 0
  foreach stripe [lsort -integer [dict keys $stripe_members]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [dict get $stripe_members $stripe]]
    incr turn
  }
  return $order
}

# OLD CHAINS
# Every SI is cut loose. Buffers that repair put on a scan net are removed
# once they drive nothing.
set flops {}
set old_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    lappend flops [list $x $y $inst $clock_net]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
  }
}
lassign [scan_pick_ends $block $flops $first_chain $chains $::env(SCAN_NOT_LAST)] starts ends flops
set total [llength $flops]
set flops [lsort -integer -index 0 $flops]

# NEW CHAINS
set hops 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first_chain + $chain}]
  set group [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]

  # Groups go west to east by their mean x, each as its own serpentine.
  set members {}
  foreach flop $group {
    dict lappend members [lindex $flop 3] $flop
  }
  set keys {}
  dict for {clock_net list} $members {
    set sum 0
    foreach flop $list {
      incr sum [lindex $flop 0]
    }
    lappend keys [list [expr {$sum / [llength $list]}] $clock_net]
  }
  set order {}
  foreach key [lsort -integer -index 0 $keys] {
    lappend order {*}[serpentine [dict get $members [lindex $key 1]] $stripe_width]
  }
  incr hops [expr {[llength $keys] - 1}]

  # The ends, picked beside the ports, go around the chain's body.
  set order [concat [list [lindex $starts $chain]] $order [list [lindex $ends $chain]]]

  set feed [scan_port_net $block "scan_in\[$bit\]"]
  set port_net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $feed
    set qn [$inst findITerm QN]
    set feed [$qn getNet]
    if {$feed eq "NULL"} {
      set feed [odb::dbNet_create $block "scan_chain_${bit}_[$inst getName]"]
      $qn connect $feed
    }
  }

  # Move scan_out, or its port buffer, onto the new last flop.
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set sink $scan_out
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  if {[$sink getNet] ne "NULL"} {
    lappend old_nets [[$sink getNet] getName]
    $sink disconnect
  }
  $sink connect $feed
  # A scan_in that the RTL left unread got no port buffer, so it gets one now.
  if {[scan_port_net $block "scan_in\[$bit\]"] eq $port_net} {
    lassign [scan_pin_xy $block "scan_in\[$bit\]"] pin_x pin_y
    set core [$block getCoreArea]
    set margin [expr {2 * $dbu}]
    set pin_x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set pin_y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    estimate_parasitics -placement
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$port_net getName] -location $location \
      -buffer_name "scan_in_${bit}_port_buffer"
    utl::info FLW 953 "scan order: port buffer added on scan_in\[$bit\]"
  }
  utl::info FLW 951 "scan order: chain $bit has [llength $order] flops in [llength $keys] clock groups"
}

# UNLOADED SCAN NETS
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq ""} {
    continue
  }
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend pending [[[$inst findITerm A] getNet] getName]
    odb::dbInst_destroy $inst
    incr removed
  } elseif {![string match scan_chain_* [$net getName]]} {
    continue
  } else {
    $driver disconnect
  }
  odb::dbNet_destroy $net
}
utl::info FLW 952 "scan order: $hops hops between clock groups, $removed buffers removed"
