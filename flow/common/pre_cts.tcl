# CLOCK WIRE RC
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M4 and M5, and M5 has 19. The stock figure made the tree too deep.
set_wire_rc -clock -layer M5

# SCAN ORDER
source $::env(ATC_COMMON)/scan_order.tcl

# CLOCK GATE DRIVE
# ICGx1 drove its branch's first buffer with 77 ps of slew at FF on the
# table, and a flop on a gate alone saw 85 ps at TT against the 60 ps
# clock-pin limit. Every gate takes the x3 drive before the tree is built,
# so that the tree builder times the branches with it; the clock tree
# step legalises the wider cells.
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    incr resized
  }
}
utl::info FLW 945 "$resized clock gates resized to ICGx3"

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own with
# the clock gates, and the ungated register tree came out 300 ps later than
# the gated flops on the table. Each SRAM is taken off the clock here and
# hung after the tree on the clock net of the clock gate nearest its clock
# pin. That net is ungated and a branch ahead of the gated flops, which
# gives the long read paths that much more time. A gated leaf would clock
# the SRAM only when that gate is enabled, so it must never be used.
set block [ord::get_db_block]
set ::sram_clock_sinks {}
foreach inst [$block getInsts] {
  # The top's partitions are blocks too, and stay on the tree.
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  foreach iterm [[$pin getNet] getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [$gate getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest $gate
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 941 "no clock gate shares the clock of [$inst getName]"
  }
  $pin disconnect
  lappend ::sram_clock_sinks [list $inst $nearest]
  utl::info FLW 944 "[$inst getName] will take the clock of [$nearest getName]"
}
utl::info FLW 942 "[llength $::sram_clock_sinks] SRAM clock pins held back from the tree"

# PARTITION CLOCK PINS
# At the top each partition's clock pin is held off the tree and gets a
# trunk of its own after it (partition_clock.tcl), since it must be clocked
# a partition insertion delay ahead of the top's registers.
set ::partition_clock_pins {}
if {$::env(DESIGN_NAME) eq "atc_top"} {
  foreach inst [$block getInsts] {
    if {![string match atc_* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm core_clk]
    $pin disconnect
    lappend ::partition_clock_pins $pin
  }
  utl::info FLW 989 "[llength $::partition_clock_pins] partition clock pins held back from the tree"
}
