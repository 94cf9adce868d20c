# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]

# In shift the gate's test enable passes every core_clk edge, and OpenSTA passes no
# edge through an ICG whose enable is held high, so reg_clk is declared on its output.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 1 \
  [get_pins u_clock_reset.u_reg_clk_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan shift: the reset synchronizers are held inactive
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Fakeram views exist only at the typical corner, so they get twice the margin.
set typical_only [get_lib_cells -quiet */fakeram*]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# BOUNDARY
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set other_inputs [get_ports {h*_valid h*_addr* h*_tag* h*_opcode* axil_awvalid axil_awaddr* axil_wvalid
  axil_wdata* axil_wstrb* axil_bready axil_arvalid axil_araddr* axil_rready}]
set other_outputs [get_ports {h*_ready m* axil_awready axil_wready axil_bvalid axil_bresp* axil_arready
  axil_rvalid axil_rdata* axil_rresp* irq reg_clk_phase}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]

# SCAN PORTS
set_input_delay {*}$core_side -max 3000 $scan_inputs
set_input_delay {*}$core_side -min 0 $scan_inputs
set_output_delay {*}$core_side -max 3000 $scan_outputs
set_output_delay {*}$core_side -min 0 $scan_outputs

# FUNCTIONAL PORTS
set_input_delay {*}$core_side -max 3000 $other_inputs
set_input_delay {*}$core_side -min 0 $other_inputs
set_output_delay {*}$core_side -max 3000 $other_outputs
set_output_delay {*}$core_side -min 0 $other_outputs

# RESETS
# Both resets are asynchronous and enter two-flop synchronizers on core_clk. The bound
# keeps the raw reset wire within one core period, and hold has no meaning for it.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
