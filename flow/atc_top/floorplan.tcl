source $::env(ATC_FLOORPLAN_DATA)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_table} {
  lassign $::atc_floorplan(macro,$name) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# PARTITION M6 BLOCKAGE
# The top reads the partition LEFs without their M6 obstruction (route_views.py) and
# blocks M6 over each outline here. The global router removes the capacity of the layer
# above a macro's top obstruction layer, so with M6 in the LEF it left no M7 over the
# partitions at all. This must come before the power grid, whose M6 straps would
# otherwise cross the partitions.
set m6 [[$block getTech] findLayer M6]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# THERMAL MONITOR KEEP-OUT
lassign [lmap value $::atc_floorplan(keepout) { expr {round($value * $dbu)} }] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $name] $x0 $y0 $x1 $y1
}

# Rows are split at the keep-out so that no tap, endcap or filler can land in it.
# A row whose edge lies within rail_gap of the keep-out's top or bottom edge
# is split too: its rail there gets no via from the M5 straps, which pdngen
# keeps off the keep-out's obstructions. On P25 the VSS rail at 198.720 um,
# 12 nm above the keep-out's top edge, had no via over the keep-out's 41 um,
# and a clock buffer and its neighbours on that row read 3.45% of VSS drop
# in sign-off's ir check; the VDD rail 0.28 um above the edge had its vias.
set rail_gap [expr {round(0.1 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y1 + $rail_gap || [$box yMax] <= $y0 - $rail_gap} continue
  if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set left_sites [expr {($x0 - [$box xMin]) / $site_width}]
  set right_start [expr {[$box xMin] + int(ceil(double($x1 - [$box xMin]) / $site_width)) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
  set row_x [$box xMin]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
  }
}

source $::env(ATC_TOP_FLOW)/pins.tcl
