# RESET TREE CLEANUP
# The buffers and inverters that only led to the moved reset sinks are
# removed last. Global placement's repair made many of them, and the
# resizer still holds them, so removing them before the scan enable's
# repair crashed it. Nets are kept by name, since many sinks shared one
# and a destroyed net must never be read again.
set removed 0
set old_names $old_net_names
while {[llength $old_names]} {
  set net [$block findNet [lindex $old_names 0]]
  set old_names [lrange $old_names 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq ""} {
    continue
  }
  if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    continue
  }
  set upstream [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend old_names [$upstream getName]
  incr removed
}
utl::info FLW 994 "reset copies: $count partitions, $removed buffers and inverters left without loads removed"
