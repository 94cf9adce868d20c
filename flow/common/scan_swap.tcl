# SWAP EVERY FLOP TO A SCAN FLOP
# ASAP7 has no scan twin of DFFHQx4 (kept out by DONT_USE_CELLS) and no scan
# flop with a reset, so every flop must be a DFFHQNx1 to x3 here. SI stays
# open until scan_stitch.tcl orders the chains after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  utl::error FLW 921 "scan swap: no scan_en port"
}
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF|^DHL|^DLL|^SDFL} $master] && ![regexp {^DFFHQNx[1-3]_} $master]} {
    utl::error FLW 922 "scan swap: [$inst getName] is a $master, which has no scan twin"
  }
  if {[regexp {^DFFHQNx[1-3]_} $master]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
utl::info FLW 923 "scan swap: $swapped flops swapped to SDFH"
