# Repair and legalisation after placement

source flow/open.tcl

if {[info exists broadcast_ports]} {
  source flow/broadcast.tcl
}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
set reports [file dirname $stage_out]/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

save_stage
