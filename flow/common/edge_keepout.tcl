# EDGE KEEP-OUT
# The top routes in a band along each partition edge that the partition's
# abstract leaves open (route_views.py trims its obstruction by 0.3 um), so
# the partition keeps its own wires out of a wider band. On the layer of an
# edge's pins the band stays open, since those tracks run across the edge
# and carry only the wires that leave the pins.
set edge_band 0.5

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band [expr {int(round($edge_band * $dbu))}]
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]

# Pin layers of each edge
set open [dict create W {} E {} S {} N {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= $x0 + $band} {
        dict lappend open W $layer
      } elseif {[$box xMax] >= $x1 - $band} {
        dict lappend open E $layer
      } elseif {[$box yMin] <= $y0 + $band} {
        dict lappend open S $layer
      } else {
        dict lappend open N $layer
      }
    }
  }
}

set edges [dict create \
  W [list $x0 $y0 [expr {$x0 + $band}] $y1] \
  E [list [expr {$x1 - $band}] $y0 $x1 $y1] \
  S [list $x0 $y0 $x1 [expr {$y0 + $band}]] \
  N [list $x0 [expr {$y1 - $band}] $x1 $y1]]
set count 0
for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  dict for {edge box} $edges {
    if {[$layer getName] in [dict get $open $edge]} {
      continue
    }
    odb::dbObstruction_create $block $layer {*}$box
    incr count
  }
}
dict for {edge layers} $open {
  utl::info FLW 965 "edge keep-out $edge: [format %.2f $edge_band] um, open on [lsort -unique $layers]"
}
utl::info FLW 966 "edge keep-out: $count obstructions"
