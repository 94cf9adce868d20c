# REGISTER CLOCK TAP
# The tree builder hangs the reg_clk gate on a leaf of the core tree, so the
# register block's flops are clocked a gate and a subtree after the core
# registers. After the first tree the core-to-register paths (read data into
# the AXI4-Lite slave) missed hold by 114 to 177 ps at FF and hold repair ran
# out of buffers. The gate's clock input moves up the core tree to the
# buffer output that brings the mean of the reg_clk registers nearest the
# mean of the core registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc own_register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [sta::sta_to_db_master [get_property [get_cells -of_objects $pin] liberty_cell]]
    if {![$master isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set core_pins [own_register_clock_pins core_clk]
set register_pins [own_register_clock_pins reg_clk]
set gate_clock [get_pins u_clock_reset.u_reg_clk_gate.u_icg/CLK]
set late [expr {[mean_arrival $register_pins] - [mean_arrival $core_pins]}]
set gate_arrival [get_property $gate_clock arrival_max_rise]
utl::info FLW 981 [format "reg_clk registers %.1f ps after the core registers, gate clock at %.1f ps" \
  $late $gate_arrival]

# CANDIDATE TAPS
# Every buffer output on the gate's clock path, from the gate back to the root
set best_net ""
set best_error [expr {abs($late)}]
set net [get_nets -of_objects $gate_clock]
while 1 {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    break
  }
  set error [expr {abs($late - ($gate_arrival - [get_property $driver arrival_max_rise]))}]
  if {$error < $best_error} {
    set best_error $error
    set best_net $net
  }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} {
    break
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}

if {$best_net ne ""} {
  set iterm [sta::sta_to_db_pin $gate_clock]
  $iterm disconnect
  $iterm connect [sta::sta_to_db_net $best_net]
  estimate_parasitics -placement
  set late [expr {[mean_arrival $register_pins] - [mean_arrival $core_pins]}]
  utl::info FLW 982 [format "reg_clk gate moved to %s, registers now %.1f ps after the core registers" \
    [get_full_name $best_net] $late]
}
