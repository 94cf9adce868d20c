# DIE

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"

# INSTANCES BY KIND
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDF* $name] || [string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# SIGNAL NET BOXES
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] > 1} {
    puts $out "net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $xs]"
  }
}
close $out
