# expect: ^SCAN FLUSH FAIL: .* scan flops, [0-9]+ on the traced chains
# Chain 3 bypasses its 100th flop from the end, whose QN is left to drive
# nothing. The chain still shifts, one flop shorter, so only the flop count
# shows that a flop is no longer scanned.
read_db $::env(DB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[3\]"] getNet]
set flops 0
set sink ""
while {$flops < 100} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {$flops < 100} {
      set sink [$inst findITerm SI]
    }
    set net [[$inst findITerm SI] getNet]
  } else {
    set net [[$inst findITerm A] getNet]
  }
}
$sink disconnect
$sink connect [[$inst findITerm SI] getNet]
puts "bypassed [$inst getName]"

write_db $::env(FAULT_DB)
