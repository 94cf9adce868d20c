# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]

# reg_clk is core_clk through the register clock gate, whose enable is high in every
# second cycle, so it rises on core_clk edges 1, 3, 5 and so on.
create_generated_clock -name reg_clk -source [get_ports core_clk] -edges {1 2 5} \
  [get_pins u_clock_reset.u_reg_clk_gate.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# functional mode: scan shift and test mode are off
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers are not bypassed
set_case_analysis 0 [get_ports test_mode]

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
set clock_ports [get_ports core_clk]
set reset_ports [get_ports {core_rst_n reg_rst_n}]
set head_inputs [get_ports {h*_valid h*_addr* h*_tag* h*_opcode*}]
set head_outputs [get_ports h*_ready]
set media_outputs [get_ports m*]
set register_inputs [get_ports {axil_awvalid axil_awaddr* axil_wvalid axil_wdata* axil_wstrb* axil_bready
  axil_arvalid axil_araddr* axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp* axil_arready axil_rvalid
  axil_rdata* axil_rresp*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set core_outputs [get_ports {irq reg_clk_phase scan_out*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set register_side [at_mean_arrival reg_clk]

# HEAD PORTS
set_input_delay {*}$core_side -max 450 $head_inputs
set_input_delay {*}$core_side -min 0 $head_inputs
set_output_delay {*}$core_side -max 450 $head_outputs
set_output_delay {*}$core_side -min 0 $head_outputs

# MEDIA PORTS
set_output_delay {*}$core_side -max 400 $media_outputs
set_output_delay {*}$core_side -min 0 $media_outputs

# AXI4-LITE PORTS
set_input_delay {*}$register_side -max 800 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 800 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# OTHER CORE PORTS
set_input_delay {*}$core_side -max 450 $test_inputs
set_input_delay {*}$core_side -min 0 $test_inputs
set_output_delay {*}$core_side -max 400 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# SCAN INPUTS
# scan_in carries the chains in shift mode only. Here scan_en is held low, so no flop
# takes its SI, but the partitions' timing views keep their SI arcs and would time each
# scan_in port into a partition's first flop. The top bench drives scan_in at random in
# every run, so gate simulation of the final netlist shows that no function reads it.
set_false_path -from [get_ports scan_in*]

# SCAN OUTPUTS
# scan_out is read only in shift mode, and the chip must not sample it in function
# mode, so its setup check here is dropped. Each chain ends on a partition or top flop
# whose functional data reaches the port through the last scan buffer, which missed
# the catch-all 400 ps output budget by 60.9 ps in P18. shift.sdc keeps the 3 ns
# budget, and the hold check stays.
set_false_path -setup -to [get_ports scan_out*]

# RESETS
# Both resets are asynchronous and enter two-flop synchronizers on core_clk. The bound
# keeps the raw reset wire within one core period, and hold has no meaning for it.
set_max_delay 909 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
