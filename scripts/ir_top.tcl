read_db $::env(IR_TOP_DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# LOADS
# PSM stops in dbNetwork::libertyCell on masters made in the same session, so the
# loads are written to a copy of the database that the solve stage reads afresh.
if {$::env(IR_TOP_STAGE) eq "loads"} {
    set step [expr {round($::env(IR_TOP_STEP) * $dbu)}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set library [odb::dbLib_create [ord::get_db] ir_top_loads $tech]
    set masters [dict create]
    set list [open $::env(IR_TOP_LOADS) w]

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180}} { error "$name is placed $orient, which the loads do not handle" }
        set bbox [$inst getBBox]
        set width [expr {[$bbox xMax] - [$bbox xMin]}]
        set height [expr {[$bbox yMax] - [$bbox yMin]}]

        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
            set netname [$net getName]

            # Pin shapes on the top layer
            set boxes {}
            set level 1
            foreach pin [[$iterm getMTerm] getMPins] {
                foreach box [$pin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getRoutingLevel] < $level} continue
                    if {[$layer getRoutingLevel] > $level} {
                        set level [$layer getRoutingLevel]
                        set boxes {}
                    }
                    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }

            set index 0
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                set x0 [expr {$x0 + [$bbox xMin]}]
                set x1 [expr {$x1 + [$bbox xMin]}]
                set y0 [expr {$y0 + [$bbox yMin]}]
                set y1 [expr {$y1 + [$bbox yMin]}]

                # One site along the strap, its whole width across
                set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
                set size [expr {$along_x ? [list $site [expr {$y1 - $y0}]] : [list [expr {$x1 - $x0}] $site]}]
                set key [list $netname [$layer getName] {*}$size]
                if {![dict exists $masters $key]} {
                    set master [odb::dbMaster_create $library ir_top_load_[dict size $masters]]
                    $master setType CORE
                    $master setWidth [lindex $size 0]
                    $master setHeight [lindex $size 1]
                    set mterm [odb::dbMTerm_create $master $netname INOUT [$net getSigType]]
                    odb::dbBox_create [odb::dbMPin_create $mterm] $layer 0 0 {*}$size
                    $master setFrozen
                    dict set masters $key $master
                }
                set master [dict get $masters $key]

                set points {}
                if {$along_x} {
                    for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
                        lappend points [list [expr {$x - $site / 2}] $y0]
                    }
                } else {
                    for {set y [expr {$y0 + $step / 2}]} {$y < $y1} {incr y $step} {
                        lappend points [list $x0 [expr {$y - $site / 2}]]
                    }
                }
                foreach point $points {
                    set load [odb::dbInst_create $block $master ${name}_${netname}_load_[incr index]]
                    $load setLocation {*}$point
                    $load setPlacementStatus FIRM
                    [$load findITerm $netname] connect $net
                }
            }
            puts $list "$netname $name [[$inst getMaster] getName] $index"
        }
    }
    close $list
    write_db $::env(IR_TOP_OUT)
    puts "IR TOP STAGE DONE"
    exit 0
}

# SOLVE
set netname $::env(IR_TOP_NET)
set net [$block findNet $netname]
if {$net eq "NULL"} { error "no net $netname" }

# Layer resistance
# setRC.tcl gives kilohms a micron of default width and kilohms a cut. It has no
# figure for M8, M9 or V9, which take the one of the layer below.
set file [open $::env(IR_TOP_RC)]
set rules [read $file]
close $file
set pattern {set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)}
foreach {- name value} [regexp -all -inline $pattern $rules] { set rc($name) $value }
set metal ""
set cut ""
foreach layer [$tech getLayers] {
    set name [$layer getName]
    switch [$layer getType] {
        ROUTING {
            if {[info exists rc($name)]} { set metal [expr {$rc($name) * 1000.0 * [$layer getWidth] / $dbu}] }
            set ohms $metal
        }
        CUT {
            if {[info exists rc($name)]} { set cut [expr {$rc($name) * 1000.0}] }
            set ohms $cut
        }
        default { continue }
    }
    if {$ohms eq ""} continue
    $layer setResistance $ohms
    set origin [expr {[info exists rc($name)] ? "" : ", from the layer below"}]
    puts [format "resistance %-4s %8.4f ohm%s" $name $ohms $origin]
}

# Supply voltages
foreach other [$block getNets] {
    switch [$other getSigType] {
        POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_TOP_VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
    }
}

# Instance power
set powers [dict create]
set file [open $::env(IR_TOP_POWERS)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name rail watts
    if {$rail eq "*" || $rail eq $netname} { dict set powers $name $watts }
}
close $file
set scene [sta::cmd_scene]
set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $powers $name]} continue
    psm::set_inst_power $inst $scene [dict get $powers $name]
    incr found
}
set missing [expr {[dict size $powers] - $found}]
if {$missing > 0} { error "$missing instances of the power table are not in the database" }

# Feed points
# PSM feeds a net over all of its block pins, so the pins become wires and each
# bump point a square of the strap under it.
set straps {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] { if {![$box isVia]} { lappend straps $box } }
}
set points {}
set file [open $::env(IR_TOP_SOURCES)]
while {[gets $file line] >= 0} {
    lassign $line rail layername x y
    if {$rail ne $netname} continue
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set square ""
    foreach box $straps {
        if {[[$box getTechLayer] getName] ne $layername} continue
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        set half [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / 2}]
        set square [list [$box getTechLayer] \
            [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        break
    }
    if {$square eq ""} {
        error "bump point $layername [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] is on no $netname wire"
    }
    lappend points $square
}
close $file
if {$points eq {}} { error "no bump points for $netname" }

set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_top_bumps] }
set pin [odb::dbBPin_create $port]
foreach point $points { odb::dbBox_create $pin {*}$point }
$pin setPlacementStatus FIRM
puts "bump points $netname [llength $points]"

analyze_power_grid -net $netname -voltage_file $::env(IR_TOP_VOLTAGES)
puts "IR TOP STAGE DONE"
