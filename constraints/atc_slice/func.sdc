# Units are ps and fF. The port budgets are derived in Partition port budgets.

source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name core_clk -period 909 [get_ports core_clk]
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
# scan_en is left free in this mode and timed like any port, so the flow
# repairs hold on the stitched scan paths too.

# PORT BUDGETS
# Every port is registered on the top side within 150 um, so each gets the
# same 300 ps outside and leaves 579 ps inside.
set outside [at_mean_arrival core_clk]

# Head side
set head_in [get_ports -filter "direction == input" hd_*]
set head_out [get_ports -filter "direction == output" hd_*]
set_input_delay {*}$outside -max 300 $head_in
set_input_delay {*}$outside -min 0 $head_in
set_output_delay {*}$outside -max 300 $head_out
set_output_delay {*}$outside -min 0 $head_out

# Media side
set media_out [get_ports mc_*]
set_output_delay {*}$outside -max 300 $media_out
set_output_delay {*}$outside -min 0 $media_out

# Walk channels
set walk_in [get_ports dn_*]
set walk_out [get_ports up_*]
set_input_delay {*}$outside -max 300 $walk_in
set_input_delay {*}$outside -min 0 $walk_in
set_output_delay {*}$outside -max 300 $walk_out
set_output_delay {*}$outside -min 0 $walk_out

# Reset, scan and status
# rst_n comes from a copy of the top's last reset stage beside the pin:
# clock to output 80, 10 of wire, 90 of port register skew and 10 of derate
# give 190 ps, so it gets 200 ps outside (Partition port budgets).
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set control_in [get_ports {test_mode scan_en scan_in*}]
set control_out [get_ports {scan_out* st_*}]
set_input_delay {*}$outside -max 300 $control_in
set_input_delay {*}$outside -min 0 $control_in
set_output_delay {*}$outside -max 300 $control_out
set_output_delay {*}$outside -min 0 $control_out
