# rtu_tile scan shift, ps and fF

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Shift mode holds scan enable and test mode high, so the chains are timed and capture paths are not.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

# Every port gets 4 ns of the shift period
set_input_delay {*}$tester -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$tester -min 0 [all_inputs -no_clocks]
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0 [all_outputs]

# The operands, advance and reset come from the spine's registers in this mode too, and
# no sooner than in functional mode.
set_input_delay {*}$tester -min 23 [get_ports {op_valid op_coord[*] op_matrix[*] op_ray[*] op_err[*]}]
set_input_delay {*}$tester -min 75 [get_ports {advance rst_n}]
