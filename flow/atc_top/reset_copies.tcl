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

# Buffers and inverters that only led to the pins
set removed 0
while {[llength $old_nets]} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
    continue
  }
  if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend old_nets $upstream
  incr removed
}
utl::info FLW 994 "reset copies: $count partitions, $removed buffers and inverters that only fed their pins removed"
