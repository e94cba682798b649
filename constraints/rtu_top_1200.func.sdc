# rtu_top functional mode of the 1.2 GHz grade, ps and fF
# The release's constraints with the grade's period and link budgets: each link keeps
# its share of the period, since the neighbouring units run on the same clock.

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Crossings between clk and pclk
# The clocks are asynchronous. Single bits cross through two-flop synchronizers and words
# are held stable under a synchronized flag, so each crossing is bounded by one core
# period for its skew against the flag, and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The banks have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# Test controls
# Functional mode holds scan enable and test mode low, so only capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Resets
# Both resets assert asynchronously and are released through the reset synchronizers.
# Each is bounded by one period of its clock from the port and has no hold check; the
# input delay only names its clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Leaf hand-off
set_input_delay {*}$core -max 376 [get_ports {lh_valid lh_slot[*] lh_level[*] lh_matrix[*]}]
set_input_delay {*}$core -min 0 [get_ports {lh_valid lh_slot[*] lh_level[*] lh_matrix[*]}]
set_output_delay {*}$core -max 376 [get_ports lh_ready]
set_output_delay {*}$core -min 0 [get_ports lh_ready]

# Ray dispatch
set_input_delay {*}$core -max 417 [get_ports {dsp_valid dsp_slot[*] dsp_ray[*]}]
set_input_delay {*}$core -min 0 [get_ports {dsp_valid dsp_slot[*] dsp_ray[*]}]
set_output_delay {*}$core -max 417 [get_ports dsp_ready]
set_output_delay {*}$core -min 0 [get_ports dsp_ready]

# Box and triangle test unit
set_input_delay {*}$core -max 541 [get_ports bt_ready]
set_input_delay {*}$core -min 0 [get_ports bt_ready]
set_output_delay {*}$core -max 541 [get_ports {bt_valid bt_slot[*] bt_ray[*] bt_err[*]}]
set_output_delay {*}$core -min 0 [get_ports {bt_valid bt_slot[*] bt_ray[*] bt_err[*]}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chain ports, idle in this mode
# The tiles' chains cross the whole die from the test ports on the north edge, so
# these static ports get 200 ps outside for the inputs and 300 ps for the outputs.
# Chains 0 to 34 hold clk registers (the tiles' first), chain 35 the pclk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 200 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 300 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[35]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[35]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[35]}]
