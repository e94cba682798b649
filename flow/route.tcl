# Filler cells, detailed route, and the final database

set stage_corners {slow fast}
set stage_modes {func shift}
set stage_after_tree 1
source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file dirname $stage_out]/reports
file mkdir $reports

# The decap cells carry M1 shapes, so they go in before the router, which then keeps
# clear of them.
filler_placement $kit_fill_cells
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_wiring

# Sign-off reads the DEF, which must be written before extraction.
save_stage

extract_parasitics -ext_model_file $kit_rc_rules {*}$layout_extract_options
constraints_for_wires
report_clock_skew > $reports/route_skew.rpt
foreach scene [get_scenes] {
  set name [$scene name]
  report_checks -path_delay max -scenes $name -group_path_count 5 -format full_clock_expanded > $reports/route_setup_$name.rpt
  report_checks -path_delay min -scenes $name -group_path_count 5 -format full_clock_expanded > $reports/route_hold_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
