# STITCH SCAN CHAINS BY LOCATION
# SDFH has only QN, so every stage inverts and a flush test must expect it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
# A level whose low scan ports belong to its partitions starts its own chains higher.
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set stripe_width [expr {4.0 * $dbu}]
source $::env(ATC_COMMON)/scan_ends.tcl

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 931 "scan stitch: $total scan flops for $chains chains"
}
lassign [scan_pick_ends $block $flops $first_chain $chains $::env(SCAN_NOT_LAST)] starts ends flops
set total [llength $flops]
set flops [lsort -integer -index 0 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set bit [expr {$first_chain + $chain}]
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set group [lrange $flops $first $last]

  # STRIPES
  # Chains take equal shares of the flops from west to east, and each is
  # walked up one upright stripe and down the next. An even number of
  # stripes brings every chain back to the south side.
  set x0 [lindex $group 0 0]
  set x1 [lindex $group end 0]
  set stripes [expr {max(2, int(ceil(($x1 - $x0 + 1) / $stripe_width)))}]
  if {$stripes % 2} {
    incr stripes
  }
  set width [expr {($x1 - $x0 + 1) / double($stripes)}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach flop $group {
      if {min($stripes - 1, int(([lindex $flop 0] - $x0) / $width)) == $stripe} {
        lappend members $flop
      }
    }
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $members]
  }

  # The chain's ends, picked above, go next to its ports; a flop named in
  # SCAN_NOT_LAST (a synchroniser's first stage) never ends it.
  set order [concat [list [lindex $starts $chain]] $order [list [lindex $ends $chain]]]

  # CHAIN
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "scan stitch: no scan_in or scan_out bit $bit"
  }
  set feed [$scan_in getNet]
  if {$feed eq "NULL"} {
    set feed [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $feed
  }
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $feed
    set feed [scan_net_of $block [$inst findITerm QN] "scan_chain_${bit}_[$inst getName]"]
  }

  # The RTL ties scan_out low. Move the port, or the port buffer in front
  # of it, from the tie net onto the last QN, and drop a tie left unloaded.
  set sink $scan_out
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set tie_net [$sink getNet]
  $sink disconnect
  if {$sink eq $scan_out} {
    # buffer_ports passes by a port that a tie cell drives, so without this
    # the chain's last QN would drive the port with no port buffer.
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    if {$master eq "NULL"} {
      utl::error FLW 935 "scan stitch: no BUFx2_ASAP7_75t_L for the scan_out\[$bit\] port buffer"
    }
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$bit"]
    set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
    $scan_out connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $feed
    lassign [[lindex $order end 2] getLocation] end_x end_y
    $buffer setLocation $end_x $end_y
    $buffer setPlacementStatus PLACED
  } else {
    $sink connect $feed
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 934 "scan stitch: chain $bit has [llength $order] flops in $stripes stripes"
}
