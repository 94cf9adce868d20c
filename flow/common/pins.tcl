# PIN PLACEMENT FROM THE LEVEL'S PLAN
# Pins are spread evenly over their span in the plan's order, bus bits by
# index, so that every run gives the top the same pins.

source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    return [list $base [format %06d $index]]
  }
  return [list $name 000000]
}

set track_pitch {M4 0.048 M5 0.048}
set track_offset {M4 0.012 M5 0.012}
set placed {}

foreach row $plan_pins {
  lassign $row edge layer start end globs
  set names {}
  foreach glob $globs {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $glob $name] && $name ni $placed && $name ni $names} {
        lappend matched $name
      }
    }
    if {![llength $matched]} {
      utl::error FLW 901 "pin plan: no port matches $glob"
    }
    set matched [lsort -command {apply {{a b} {string compare [port_key $a] [port_key $b]}}} $matched]
    lappend names {*}$matched
  }

  set pitch [dict get $track_pitch $layer]
  set offset [dict get $track_offset $layer]
  set count [llength $names]
  set step [expr {floor(($end - $start) / $count / $pitch) * $pitch}]
  if {$step < $pitch} {
    utl::error FLW 902 "pin plan: $count pins do not fit on $edge between $start and $end um"
  }

  set index 0
  foreach name $names {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      N { set location [list $along [expr {$die_y1 - 0.096}]]; set size {0.024 0.192} }
      S { set location [list $along 0.096];                    set size {0.024 0.192} }
      E { set location [list [expr {$die_x1 - 0.096}] $along]; set size {0.192 0.024} }
      W { set location [list 0.096 $along];                    set size {0.192 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $name
    incr index
  }
}

# Every signal port must be in the plan.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    utl::error FLW 903 "pin plan: port [$bterm getName] has no edge"
  }
}
utl::info FLW 904 "pin plan: [llength $placed] pins placed"
