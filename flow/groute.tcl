# Global route, and repair on the routes' parasitics at the slow and the fast corner

set stage_corners {slow fast}
set stage_modes {func shift}
set stage_after_tree 1
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment * $route_layer_adjustment
set reports [file dirname $stage_out]/reports
file mkdir $reports

global_route -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
constraints_for_wires
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A grade's Vt plan, ahead of the repair (flow/vt_plan.tcl)
if {[info exists vt_plan_stages] && "groute" in $vt_plan_stages} {
  source flow/vt_plan.tcl
}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
# Setup repair can take out a buffer that stood between a port and logic.
set port_buffer_registers 1
source flow/port_buffers.tcl
detailed_placement
check_placement
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

estimate_parasitics -global_routing
constraints_for_wires
report_clock_skew > $reports/groute_skew.rpt
foreach scene [get_scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded > $reports/groute_setup_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded > $reports/groute_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage
