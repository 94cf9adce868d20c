read_db $::env(FLUSH_DB)
set block [ord::get_db_block]
set out $::env(FLUSH_OUT)

# HARDENED PARTITIONS
# FLUSH_BLOCKS names a file of the partitions' chains as traced in their own
# databases, a line each: MASTER OUTPUT_PIN LENGTH INVERSIONS INPUT_PIN.
set partition_chains [dict create]
if {[info exists ::env(FLUSH_BLOCKS)] && $::env(FLUSH_BLOCKS) ne ""} {
  set file [open $::env(FLUSH_BLOCKS)]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 5} {
      lassign $line master pin length inversions from
      dict set partition_chains $master $pin [list $length $inversions $from]
    }
  }
  close $file
}

# NETLIST
# Cells without signal pins (taps, fill, decap) have no model and are left out.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set pinless {}
foreach {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend pinless $name
  }
}
if {[llength $pinless]} {
  write_verilog -remove_cells $pinless $out/netlist.v
} else {
  write_verilog $out/netlist.v
}

# BLACK BOXES
# Every macro that is not a traced partition gets an empty module, so its
# outputs float and read as unknown in the simulation.
set stubs [open $out/stubs.v w]
foreach {name master} $masters {
  if {![$master isBlock] || [dict exists $partition_chains $name]} {
    continue
  }
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $pin -> pin index
    dict set directions $pin [string map {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {![dict exists $widths $pin] || [dict get $widths $pin] < $index} {
      dict set widths $pin $index
    }
  }
  set ports {}
  foreach pin [dict keys $widths] {
    set high [dict get $widths $pin]
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    lappend ports "  [dict get $directions $pin] wire $range$pin"
  }
  puts $stubs "module $name (\n[join $ports ",\n"]\n);\nendmodule\n"
}
close $stubs

# CHAINS
# Each scan output is followed back to a scan input. Buffers pass, inverters
# and SDFH (QN only) invert, and a partition adds its own traced chain.
# Anything else on the way, or an open net, ends the trace with an error.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none NULL}
}

proc trace_chain {block partition_chains port} {
  set own 0
  set length 0
  set inversions 0
  set sink $port
  set net [[$block findBTerm $port] getNet]
  set limit [expr {[llength [$block getInsts]] + 1}]
  for {set step 0} {$step < $limit} {incr step} {
    if {$net eq "NULL"} {
      return [list error "$sink is open"]
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
      return [list error "net [$net getName] has no driver"]
    }
    if {$kind eq "port"} {
      return [list $length $inversions [$driver getName] $own]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      incr own
      incr length
      incr inversions
      set input SI
    } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set input A
    } elseif {[dict exists $partition_chains $master $pin]} {
      lassign [dict get $partition_chains $master $pin] inner_length inner_inversions input
      incr length $inner_length
      incr inversions $inner_inversions
    } else {
      return [list error "[$inst getName] ($master/$pin) drives the chain"]
    }
    set sink "[$inst getName]/$input"
    set net [[$inst findITerm $input] getNet]
  }
  return [list error "$port loops"]
}

# A flop on no chain, or on two, shows as a difference in the count.
set report [open $out/chains.txt w]
set on_chains 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^scan_out\[(\d+)\]$} $port -> bit]} {
    continue
  }
  set result [trace_chain $block $partition_chains $port]
  if {[lindex $result 0] eq "error"} {
    puts $report "$bit error [lindex $result 1]"
  } else {
    lassign $result length inversions from own
    incr on_chains $own
    puts $report "$bit $length $inversions $from"
  }
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts $report "flops $flops $on_chains"
close $report
