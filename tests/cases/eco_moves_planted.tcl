# expect: FAIL unmoved
# Every 30th placed instance of the ECO database moves one site east, so
# about 3.3% of the base's instances move. One more cell is removed and
# one resized, so that each kind of change is reported.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]

set index 0
set moved 0
set inverters {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED FIRM}} {
    continue
  }
  if {[string match INVx1_* [[$inst getMaster] getName]]} {
    lappend inverters $inst
  }
  if {$index % 30 == 0} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    incr moved
  }
  incr index
}

set removed [lindex $inverters 1]
set resized [lindex $inverters 2]
set name [$removed getName]
odb::dbInst_destroy $removed
set other [[ord::get_db] findMaster [string map {INVx1_ INVx2_} [[$resized getMaster] getName]]]
$resized swapMaster $other

puts "planted: $moved moved, $name removed, [$resized getName] resized to [$other getName]"
write_db $::env(CASE_OUT)
