# CHAIN ENDS BESIDE THE SCAN PORTS
# Each chain starts at the flop nearest its scan_in pin and ends at the
# flop nearest its scan_out pin, wherever in the partition the rest of the
# chain lies, so that the paths between the ports and the chains stay short
# in the views that the top reads. The ends are picked from all scan flops
# before the chains take their shares of the rest. A flop whose name
# matches not_last (a synchroniser's first stage) never ends a chain.
# Flops are lists {x y inst ...} in database units.

proc scan_pin_xy {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 937 "scan ends: no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index of the flop nearest xy that does not match skip_pattern, and its distance
proc scan_nearest {flops xy skip_pattern} {
  lassign $xy px py
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    if {$skip_pattern eq "" || ![string match $skip_pattern [[lindex $flop 2] getName]]} {
      set distance [expr {abs([lindex $flop 0] - $px) + abs([lindex $flop 1] - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return [list $best $best_distance]
}

# Returns {starts ends rest}: the first and last flop of each chain, by
# chain, and the flops left for the chains' bodies.
proc scan_pick_ends {block flops first_chain chains not_last} {
  set dbu [$block getDbUnitsPerMicron]
  set starts {}
  set ends {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_chain + $chain}]
    lassign [scan_nearest $flops [scan_pin_xy $block "scan_out\[$bit\]"] $not_last] last out_distance
    if {$last < 0} {
      utl::error FLW 935 "scan ends: no flop may end chain $bit"
    }
    lappend ends [lindex $flops $last]
    set flops [lreplace $flops $last $last]
    lassign [scan_nearest $flops [scan_pin_xy $block "scan_in\[$bit\]"] ""] first in_distance
    lappend starts [lindex $flops $first]
    set flops [lreplace $flops $first $first]
    utl::info FLW 936 [format "scan ends: chain %d starts %.1f um from scan_in and ends %.1f um from scan_out" \
      $bit [expr {double($in_distance) / $dbu}] [expr {double($out_distance) / $dbu}]]
  }
  return [list $starts $ends $flops]
}
