# Global placement, timing driven

source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage
