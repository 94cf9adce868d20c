# expect: ^CHAIN 1 .*(mismatches [1-9]|unknown [1-9])
# The 100th flop from the end of chain 1 loses its scan enable. Tracing
# passes, so only the shift simulation can catch it.
read_db $::env(DB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[1\]"] getNet]
set flops 0
while {$flops < 100} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
[$inst findITerm SE] disconnect
puts "opened SE of [$inst getName]"

write_db $::env(FAULT_DB)
