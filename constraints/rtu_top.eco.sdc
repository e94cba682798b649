# rtu_top functional mode, bounds for the post-route repair only, ps

# The functional SDC counts each output budget from the registers' mean clock arrival.
# Sign-off of the top sees the top's own registers, but the block's mean also holds the
# tiles' 17,384 registers. In flat timing of run 15 at SS that mean stood at a tile
# register whose early arrival came 22 ps before the flow's reference, and scan_out[2],
# at the end of a 276 um wire, read 31 ps worse in all than in the flow. The post-route
# repair therefore gives the top's clk outputs 30 ps more outside than their budgets,
# which are those of the functional SDC, the sign-off constraint.
set output_margin 30
set core [at_mean_arrival clk]

set_output_delay {*}$core -max [expr {410 + $output_margin}] [get_ports lh_ready]
set_output_delay {*}$core -max [expr {455 + $output_margin}] [get_ports dsp_ready]
set_output_delay {*}$core -max [expr {590 + $output_margin}] [get_ports {bt_valid bt_slot[*] bt_ray[*] bt_err[*]}]
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core -max [expr {300 + $output_margin}] [get_ports $core_scan_out]

# Paths into the tiles. The operand broadcast into the tiles was the top's worst path
# in run 16: the flow's extraction read the paths into u_tile_4 5 to 11 ps better than
# sign-off's (op_ray[121]: +12.1 ps against +0.9 ps), and flat timing read them 1.6 ps
# worse still. The repair therefore bounds every path into a tile 10 ps inside the
# layout's bounds of constraints/rtu_top.budgets.sdc.
set_max_delay 640 -ignore_clock_latency -to [get_pins {u_tile_*/op_* u_tile_*/advance u_tile_*/rst_n}]
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_tile_*/op_valid}]
