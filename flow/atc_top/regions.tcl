source $::env(ATC_FLOORPLAN_DATA)

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_partition {inst} {
  return [[$inst getMaster] isBlock]
}

proc supply_net {net} {
  return [expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}}]
}

# registers reached from the nets through logic
proc fanout_registers {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[supply_net $net] || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_partition $inst]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

proc fanin_registers {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[supply_net $net] || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_partition $inst]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach in [$inst getITerms] {
          if {[$in isInputSignal]} { lappend next [$in getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $found]
}

proc port_nets {pattern} {
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend nets [$bterm getNet] }
  }
  return $nets
}

proc pin_nets {inst_name pattern} {
  set nets {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $nets
}

# Gates that serve one register alone go along with it: the driver of a D pin
# whose net has no other load, and the inverters and buffers on its output.
# Moving only the registers left their reset gates and output inverters in
# the slice channels, so a media bit crossed the corridor up to five times
# and the corridors overflowed at global route.
proc carry_cone {inst x y depth} {
  if {$depth == 0} return
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[supply_net $net]} continue
    if {[$iterm isInputSignal]} {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {$driver eq $inst || ![$other isOutputSignal]} continue
        if {[is_register $driver] || [is_partition $driver] || [$driver isFixed]} continue
        $driver setLocation $x $y
        carry_cone $driver $x $y [expr {$depth - 1}]
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] != 2} continue
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$load eq $inst || ![$other isInputSignal]} continue
        if {![regexp {^(INV|BUF)} [[$load getMaster] getName]] || [$load isFixed]} continue
        $load setLocation $x $y
        carry_cone $load $x $y [expr {$depth - 1}]
      }
    }
  }
}

# Each register is moved into its region straight after global placement. Kept as
# groups, the regions held the detailed placer for over six minutes without end, so
# they stay out of the database and legalization only nudges the registers.
# A region whose cells lie mostly outside it takes the group's whole extent, scaled
# to fit, since clamping each cell to the nearest edge piled 599 of the register
# block's 663 cells against its east edge, where detailed routing spent its last
# 17 passes (P18).
proc fit_span {low high start end} {
  if {$high - $low <= $end - $start} {
    set shift [expr {max($start - $low, 0) + min($end - $high, 0)}]
    return [list $shift 1.0 $low]
  }
  return [list [expr {$start - $low}] [expr {double($end - $start) / ($high - $low)}] $low]
}

proc move_into {name insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $insts]} { error "region $name would hold no cells" }
  lassign [lmap value $::atc_floorplan(region,$name) { expr {round($value * $dbu)} }] x0 y0 x1 y1
  set outside 0
  set gx0 ""
  foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
      incr outside
    }
    if {$gx0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMin] [$box yMin]] gx0 gy0 gx1 gy1
    }
    set gx0 [expr {min($gx0, [$box xMin])}]
    set gy0 [expr {min($gy0, [$box yMin])}]
    set gx1 [expr {max($gx1, [$box xMin])}]
    set gy1 [expr {max($gy1, [$box yMin])}]
  }
  set scaled [expr {2 * $outside > [llength $insts]}]
  set margin [expr {round(2.0 * $dbu)}]
  lassign [fit_span $gx0 $gx1 $x0 [expr {$x1 - $margin}]] x_shift x_scale x_low
  lassign [fit_span $gy0 $gy1 $y0 [expr {$y1 - $margin}]] y_shift y_scale y_low
  set moved 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {$scaled} {
      set x [expr {round($x_low + $x_shift + ($x - $x_low) * $x_scale)}]
      set y [expr {round($y_low + $y_shift + ($y - $y_low) * $y_scale)}]
    }
    set x [expr {min(max($x, $x0), $x1 - [$box getDX])}]
    set y [expr {min(max($y, $y0), $y1 - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
      $inst setLocation $x $y
      carry_cone $inst $x $y 3
      incr moved
    }
  }
  puts "region $name: [llength $insts] cells, $moved moved in[expr {$scaled ? {, scaled} : {}}]"
}

# INPUT STRIPS: input and ready registers of each head
foreach head {0 1 2 3} {
  set insts [fanout_registers [port_nets "h${head}_*"]]
  lappend insts {*}[fanin_registers [port_nets "h${head}_*_ready"]]
  move_into input_$head $insts
}

# MEDIA STATIONS: the first two registers after each slice, then the output register
foreach head {0 1 2 3} {
  set station1 [fanout_registers [pin_nets u_slice$head mc_*]]
  set station2 [fanout_registers [output_nets $station1]]
  set media($head) [list $station1 $station2]
}
move_into station1_0 [lindex $media(0) 0]
move_into station2_0 [lindex $media(0) 1]
move_into station1_2 [lindex $media(2) 0]
move_into station2_2 [lindex $media(2) 1]
move_into east_north [concat {*}$media(1) [fanin_registers [concat [port_nets m0_*] [port_nets m1_*]]]]
move_into east_south [concat {*}$media(3) [fanin_registers [concat [port_nets m2_*] [port_nets m3_*]]]]

# WALK STATIONS
foreach slice {0 1 2 3} {
  set insts [fanout_registers [pin_nets u_slice$slice up_*]]
  lappend insts {*}[fanin_registers [pin_nets u_slice$slice dn_*]]
  move_into walk_$slice $insts
}

# REGISTER BLOCK: the AXI4-Lite slave, the table command logic, the clock divider and the
# reset synchronizers, found by their hierarchy
set insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_regs|u_clock_reset)\.} [$inst getName]]} { lappend insts $inst }
}
move_into register_block $insts
