create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 450 [get_ports din]
set_input_delay {*}$core_side -min 0 [get_ports din]
set_output_delay {*}$core_side -max 400 [get_ports dout]
set_output_delay {*}$core_side -min 0 [get_ports dout]
