set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set vertical_size {0.024 0.4}
set horizontal_size {0.4 0.024}
# place_pin takes the pin's centre, so each pin sits half its length inside the edge.
set inset 0.2

proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# HEADS: straight above or below the slice's own head pin
foreach head {0 1 2 3} {
  set edge_y [expr {$head < 2 ? $die_y1 - $inset : $inset}]
  foreach iterm [[$block findInst u_slice$head] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match hd_* $name]} continue
    set port [regsub {^hd_} $name "h${head}_"]
    lassign [pin_centre $iterm] x y
    place_pin -pin_name $port -layer M5 -location [list $x $edge_y] -pin_size $vertical_size
  }
}

# MEDIA: slices 1 and 3 face the east edge, and slices 0 and 2 take the run of
# tracks next to them on the side of the middle band
set pitch 0.096
foreach {near far direction} {1 0 -1 3 2 1} {
  set ends {}
  foreach iterm [[$block findInst u_slice$near] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match mc_* $name]} continue
    lassign [pin_centre $iterm] x y
    place_pin -pin_name [regsub {^mc_} $name "m${near}_"] -layer M4 -location [list [expr {$die_x1 - $inset}] $y] -pin_size $horizontal_size
    lappend ends $y
  }
  set y [expr {$direction < 0 ? [tcl::mathfunc::min {*}$ends] - 4.0 : [tcl::mathfunc::max {*}$ends] + 4.0}]
  foreach iterm [[$block findInst u_slice$far] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match mc_* $name]} continue
    place_pin -pin_name [regsub {^mc_} $name "m${far}_"] -layer M4 -location [list [expr {$die_x1 - $inset}] $y] -pin_size $horizontal_size
    set y [expr {$y + $direction * $pitch}]
  }
}

# WEST: register interface, clock, resets and test, centred on the register block
set west {}
foreach pattern {core_clk core_rst_n reg_rst_n reg_clk_phase test_mode scan_en scan_in* scan_out* axil_* irq} {
  foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {
    expr {[string match $pattern [$term getName]] ? [$term getName] : [continue]}
  }]] {
    if {$bterm ni $west} { lappend west $bterm }
  }
}
lassign $::atc_floorplan(region,register_block) rx0 ry0 rx1 ry1
set y [expr {($ry0 + $ry1) / 2.0 - [llength $west] * $pitch}]
foreach port $west {
  place_pin -pin_name $port -layer M4 -location [list $inset $y] -pin_size $horizontal_size
  set y [expr {$y + 2 * $pitch}]
}

# every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the edge"
  }
}
