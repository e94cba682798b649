# rtu_tile functional mode of the 1.2 GHz grade, ps and fF
# The release's constraints with the grade's period. The spine takes the whole cut of
# the period, so the tile keeps its 232 ps share at each port (floorplan document,
# The 1.2 GHz grade).

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Functional mode holds scan enable and test mode low, so only capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

# Operand bundle from the operand register at the spine centre
# The minimum is the earliest arrival at any tile in the routed top at the fast corner
# (33 ps after the mean, floorplan document, port budgets) less 10 ps.
set operands [get_ports {op_valid op_coord[*] op_matrix[*] op_ray[*] op_err[*]}]
set_input_delay {*}$spine -max 574 $operands
set_input_delay {*}$spine -min 23 $operands
# op_valid opens the first stage's clock gates, whose setup and early clock need more
# of the period than a register's, so the spine delivers it 40 ps sooner.
set_input_delay {*}$spine -max 534 [get_ports op_valid]

# Advance and reset, fanned out from the spine's east end (earliest 85 ps, less 10 ps)
set_input_delay {*}$spine -max 574 [get_ports {advance rst_n}]
set_input_delay {*}$spine -min 75 [get_ports {advance rst_n}]

# Results to the merge register at the spine's east end
set_output_delay {*}$spine -max 574 [get_ports {res_valid res_value[*] res_error[*]}]
set_output_delay {*}$spine -min 0 [get_ports {res_valid res_value[*] res_error[*]}]

# Scan chain ports, idle in this mode
set_input_delay {*}$spine -max 574 [get_ports {scan_in[*]}]
set_input_delay {*}$spine -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$spine -max 574 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]
