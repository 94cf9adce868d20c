# LOAD

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
# From the clock tree on, the SDC gives propagated clocks and port delays
# against the mean clock arrival.
if {[regexp {/[4-6]_[^/]*\.odb$} $::env(REPORT_ODB)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(ATC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock wires are estimated on M5, as the tree was built.
set_wire_rc -clock -layer M5
# Wires are estimated once the cells have places.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    set placed 1
    break
  }
}
# A routed database is read with the final report's extraction.
set spef [file join [file dirname $::env(REPORT_ODB)] 6_final.spef]
if {[regexp {/6_[^/]*\.odb$} $::env(REPORT_ODB)] && [file exists $spef]} {
  read_spef $spef
} elseif {$placed} {
  estimate_parasitics -placement
}

# FIGURES
# Utilization as the plan counts it: cells and taps over the core less
# each macro with its row halo, clipped to the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {$::env(MACRO_ROWS_HALO_X) * $dbu}]
set core [$block getCoreArea]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
    set blocked [expr {$blocked + ($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  if {[regexp {^(SDF|DFF)} [$master getName]]} { incr flops }
}
set free [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $blocked}]
set out [open $::env(REPORT_FILE) w]
puts $out [format "cells %d (flops %d, SLVT %.1f%%), cell area with taps %.0f um2, utilization %.1f%%" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $cell_area [expr {100.0 * $cell_area / $free}]]
foreach corner {slow fast} {
  puts $out [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $out
if {[info exists ::clock_tree_built]} {
  sta::redirect_file_append_begin $::env(REPORT_FILE)
  foreach corner {slow fast} {
    report_clock_skew -setup -corner $corner -digits 1
  }
  sta::redirect_file_end
}

# FAILING ENDPOINTS
# One path for each, with its start and the number of cells on it
set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -corner slow -slack_max 0]
set out [open $::env(REPORT_FILE) a]
puts $out [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path $paths {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [string first / [get_full_name $pin]] >= 0} {
      incr levels
    }
  }
  puts $out [format "%-8.1f %-6d %-60s %s" [get_property $path slack] [expr {$levels - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

sta::redirect_file_append_begin $::env(REPORT_FILE)
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 -group_path_count 3
sta::redirect_file_end
