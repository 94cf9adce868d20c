# expect: ^SCAN FLUSH FAIL: .*scan_out\[2\]: .*/SI is open
# The 100th flop from the end of chain 2 loses its scan input, which the
# chain trace must report before any simulation.
read_db $::env(DB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[2\]"] getNet]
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
[$inst findITerm SI] disconnect
puts "opened SI of [$inst getName]"

write_db $::env(FAULT_DB)
