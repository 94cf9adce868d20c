# PARTITION RESET COPIES
# The last stage of the core reset pipe drives every partition's rst_n from
# the clock and reset block beside the west edge. Each partition's port
# registers are clocked a budget after its pin, so the top has only its
# share of the cycle to reach the pin, and from one register the far slices
# missed it by up to 377 ps before repair (scratch run P16). Each partition
# therefore gets its own copy of that register, with the same D, clock and
# scan pins, beside its rst_n pin. Sign-off's equivalence takes the copies
# as cloned registers.

set copy_offset 3.0                     ;# um from the pin into its corridor

set block [ord::get_db_block]
set db [ord::get_db]
set source [$block findInst {u_clock_reset.core_pipe_rst_n$_DFF_P_}]
if {$source eq "NULL"} {
  utl::error FLW 993 "reset copies: no register u_clock_reset.core_pipe_rst_n"
}
set flop_master [$source getMaster]
set inverter_master [$db findMaster INVx3_ASAP7_75t_L]

proc pin_net {inst name} {
  return [[$inst findITerm $name] getNet]
}

set count 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match atc_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm rst_n]
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set offset [ord::microns_to_dbu $copy_offset]
  if {$pin_y - [$box yMin] < $offset} {
    set pin_y [expr {$pin_y - $offset}]
  } elseif {[$box yMax] - $pin_y < $offset} {
    set pin_y [expr {$pin_y + $offset}]
  } elseif {$pin_x - [$box xMin] < $offset} {
    set pin_x [expr {$pin_x - $offset}]
  } else {
    set pin_x [expr {$pin_x + $offset}]
  }

  # The register gives QN, so an inverter restores the polarity.
  set copy [odb::dbInst_create $block $flop_master "u_clock_reset.core_pipe_rst_n_${name}\$_DFF_P_"]
  # SI and SE are joined when the chains are stitched
  foreach terminal {D CLK SE SI} {
    set net [pin_net $source $terminal]
    if {$net ne "NULL"} {
      [$copy findITerm $terminal] connect $net
    }
  }
  set inverted [odb::dbNet_create $block ${name}_rst_copy_n]
  [$copy findITerm QN] connect $inverted
  set inverter [odb::dbInst_create $block $inverter_master ${name}_rst_copy_inverter]
  [$inverter findITerm A] connect $inverted
  set reset_net [odb::dbNet_create $block ${name}_rst_n]
  [$inverter findITerm Y] connect $reset_net
  lappend old_nets [$pin getNet]
  $pin disconnect
  $pin connect $reset_net
  foreach cell [list $copy $inverter] {
    $cell setLocation $pin_x $pin_y
    $cell setPlacementStatus PLACED
  }
  incr count
}

# REGISTER CLUSTER COPIES
# The same register also reaches the synchronous resets of every head's
# strips and of the register block, 3,433 registers spread over the whole
# width, and that tree was P18's worst path (-107.4 ps into head 0's input
# strip). Its sinks are split into clusters by place, and each cluster gets
# a copy of the register at the sink nearest its centre. The cluster
# nearest the clock and reset block stays on the original register.
set cluster_size 220                    ;# reset sinks a copy

proc reset_sinks {net parity} {
  if {[llength [$net getBTerms]]} {
    utl::error FLW 987 "reset copies: the reset tree reaches a port on [$net getName]"
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set flip [expr {[string match INV* $master] ? 1 - $parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[reset_sinks [$out getNet] $flip]
        }
      }
    } else {
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $parity $x $y]
    }
  }
  return $sinks
}

set source_net [pin_net $source QN]
set sinks [reset_sinks $source_net 0]
set sink_count [llength $sinks]
set clusters [expr {max(1, ($sink_count + $cluster_size - 1) / $cluster_size)}]

# Centres start at the sink nearest the source and then at the sink
# farthest from every centre so far, so that the split repeats exactly.
lassign [$source getLocation] source_x source_y
set centres {}
set gap {}
foreach sink $sinks {
  lassign $sink iterm parity x y
  lappend gap [expr {abs($x - $source_x) + abs($y - $source_y)}]
}
set pick [lsearch -exact $gap [tcl::mathfunc::min {*}$gap]]
while {[llength $centres] < $clusters} {
  lassign [lindex $sinks $pick] iterm parity x y
  lappend centres [list $x $y]
  set next {}
  foreach sink $sinks distance $gap {
    lassign $sink iterm parity sink_x sink_y
    lappend next [expr {min($distance, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  set gap $next
  set pick [lsearch -exact $gap [tcl::mathfunc::max {*}$gap]]
}

for {set round 0} {$round < 20} {incr round} {
  set members [lrepeat $clusters {}]
  foreach sink $sinks {
    lassign $sink iterm parity x y
    set best 0
    set best_distance ""
    set index 0
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset members $best [linsert [lindex $members $best] end $sink]
  }
  set moved {}
  foreach group $members centre $centres {
    if {![llength $group]} {
      lappend moved $centre
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm parity x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  }
  if {$moved eq $centres} {
    break
  }
  set centres $moved
}

# The original keeps the cluster whose centre is nearest it.
set keep 0
set keep_distance ""
set index 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set distance [expr {abs($centre_x - $source_x) + abs($centre_y - $source_y)}]
  if {$keep_distance eq "" || $distance < $keep_distance} {
    set keep $index
    set keep_distance $distance
  }
  incr index
}

foreach sink $sinks {
  lappend old_nets [[lindex $sink 0] getNet]
}
set cluster_copies 0
set index 0
foreach group $members centre $centres {
  if {![llength $group]} {
    incr index
    continue
  }

  # copy at the member nearest the centre
  lassign $centre centre_x centre_y
  set place_x 0
  set place_y 0
  set place_distance ""
  foreach sink $group {
    lassign $sink iterm parity x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$place_distance eq "" || $distance < $place_distance} {
      set place_x $x
      set place_y $y
      set place_distance $distance
    }
  }
  if {$index == $keep} {
    set register $source
    set direct $source_net
  } else {
    set register [odb::dbInst_create $block $flop_master "u_clock_reset.core_pipe_rst_n_cluster${index}\$_DFF_P_"]
    foreach terminal {D CLK SE SI} {
      set net [pin_net $source $terminal]
      if {$net ne "NULL"} {
        [$register findITerm $terminal] connect $net
      }
    }
    set direct [odb::dbNet_create $block core_pipe_rst_cluster${index}_n]
    [$register findITerm QN] connect $direct
    $register setLocation $place_x $place_y
    $register setPlacementStatus PLACED
    incr cluster_copies
  }

  # sinks behind an odd number of inverters take an inverter of their own
  set inverted ""
  foreach sink $group {
    lassign $sink iterm parity x y
    set net $direct
    if {$parity} {
      if {$inverted eq ""} {
        set inverter [odb::dbInst_create $block $inverter_master core_pipe_rst_cluster${index}_inverter]
        [$inverter findITerm A] connect $direct
        set inverted [odb::dbNet_create $block core_pipe_rst_cluster${index}]
        [$inverter findITerm Y] connect $inverted
        $inverter setLocation $place_x $place_y
        $inverter setPlacementStatus PLACED
      }
      set net $inverted
    }
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}
utl::info FLW 988 "reset copies: $sink_count register sinks in $clusters clusters, $cluster_copies new copies"

# The cleanup after the scan stitch reads these nets by name.
set old_net_names [lsort -unique [lmap net $old_nets {$net getName}]]
