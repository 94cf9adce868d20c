# Units are ps and fF.

source /opt/signoff/sdc.tcl

# SHIFT CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM view is typical only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST
# scan_en is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
# Shift runs at 10 ns, and every port gets the top's 3 ns each way.
set tester_in [get_ports -filter "direction == input && name != core_clk && name != scan_en" *]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3000 $tester_in
set_input_delay {*}$outside -min 0 $tester_in
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
