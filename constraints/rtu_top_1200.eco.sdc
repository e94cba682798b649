# rtu_top functional mode of the 1.2 GHz grade, output bounds for the post-route repair
# only, ps

# Flat timing counts each clk output from a register nearest the mean clock arrival of
# the whole block, tiles included, while the flow and sign-off of the top count it from
# the top's own. At SS that reference stands 18 ps earlier on the release layout (see
# Port budgets in the floorplan document), so the repair gives every clk output that
# much more outside than its budget.
set flat_reference_offset 18
set core [at_mean_arrival clk]

set_output_delay {*}$core -max [expr {376 + $flat_reference_offset}] [get_ports lh_ready]
set_output_delay {*}$core -max [expr {417 + $flat_reference_offset}] [get_ports dsp_ready]
set_output_delay {*}$core -max [expr {541 + $flat_reference_offset}] [get_ports {bt_valid bt_slot[*] bt_ray[*] bt_err[*]}]
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_out "scan_out\[$chain\]"
}
set_output_delay {*}$core -max [expr {300 + $flat_reference_offset}] [get_ports $core_scan_out]
