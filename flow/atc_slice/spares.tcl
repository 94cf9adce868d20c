# SPARE CELLS
# The write-disable ECO changes both channels' rights checks, so spare gates
# are gathered beside the registers that hold each check's inputs and
# result, and the rest are spread through the core for later changes. There
# are no spare flops: a flop with a tied clock is an unclocked endpoint.
# Inputs are tied low, outputs are left open, and every spare and tie net
# is marked do-not-touch so that repair, clock tree and fill keep them.

set spare_masters {
  INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_share 0.01

set block [ord::get_db_block]
set db [ord::get_db]

# CELL COUNT
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
}
set cluster_size [llength $spare_masters]
set clusters [expr {int(ceil($spare_share * $logic_cells / $cluster_size))}]

# RIGHTS-CHECK PLACES
# Req checks the read right, RwD the write right and the write-disable bit.
set checks {
  req {u_req.decide_read* u_req.decide_header* u_req.mc_status*}
  rwd {u_rwd.decide_write* u_rwd.decide_wdis* u_rwd.decide_header* u_rwd.mc_status*}
}
set centres {}
foreach {channel patterns} $checks {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 960 "no rights-check register of channel $channel matches $patterns"
  }
  set cx [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  set cy [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
  lappend centres [list $channel $cx $cy]
  utl::info FLW 961 "rights check $channel: [llength $xs] registers around\
    ([format %.2f [expr {$cx / 1000.0}]], [format %.2f [expr {$cy / 1000.0}]]) um"
}

# CLUSTER PLACES
# Four clusters at each rights check, the rest on a grid over the core
# that leaves out the macros and their halos.
set places {}
foreach centre $centres {
  lassign $centre channel cx cy
  foreach {dx dy} {-3000 -1080 3000 -1080 -3000 1080 3000 1080} {
    lappend places [list $channel [expr {$cx + $dx}] [expr {$cy + $dy}]]
  }
}
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - 4000}] [expr {[$box yMin] - 4000}] \
      [expr {[$box xMax] + 4000}] [expr {[$box yMax] + 4000}]]
  }
}
proc spare_free {x y macros} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}
set spread [expr {$clusters - [llength $places]}]
set columns [expr {max(1, int(ceil(sqrt($spread * 2.5))))}]
set rows [expr {max(1, int(ceil(double($spread) / $columns)))}]
set candidates {}
for {set row 0} {$row < $rows + 2} {incr row} {
  for {set column 0} {$column < $columns + 2} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / ($columns + 2)}]
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / ($rows + 2)}]
    if {[spare_free $x $y $macros]} {
      lappend candidates [list core [expr {int($x)}] [expr {int($y)}]]
    }
  }
}
set step [expr {max(1.0, double([llength $candidates]) / max(1, $spread))}]
for {set index 0} {$index < $spread && int($index * $step) < [llength $candidates]} {incr index} {
  lappend places [lindex $candidates [expr {int($index * $step)}]]
}

# INSTANCES
# global_connect passes over do-not-touch cells, so each spare is put on the
# supply nets here, before it is marked.
set tie_master [$db findMaster $spare_tie]
set supplies [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
proc spare_supplies {inst supplies} {
  dict for {pin net} $supplies {
    [$inst findITerm $pin] connect $net
  }
}
set count 0
set numbers [dict create]
foreach place $places {
  lassign $place group x y
  dict incr numbers $group
  set cluster "spare_${group}_[dict get $numbers $group]"
  incr count
  set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
  $tie setLocation [expr {int($x)}] [expr {int($y)}]
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${cluster}_low]
  [$tie findITerm L] connect $net
  spare_supplies $tie $supplies
  $tie setDoNotTouch 1
  set offset 0
  set number 0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${cluster}_$number]
    incr offset [expr {[$master getWidth] + 108}]
    $inst setLocation [expr {int($x) + $offset}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    spare_supplies $inst $supplies
    $inst setDoNotTouch 1
    incr number
  }
  $net setDoNotTouch 1
}
utl::info FLW 962 "[expr {$count * $cluster_size}] spare cells in $count clusters\
  for $logic_cells cells, [expr {2 * 4}] of the clusters at the rights checks"
