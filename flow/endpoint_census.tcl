# Setup slack of every timing endpoint of a stage's database at the slow corner, for the
# census of failing endpoints by unit and pipeline stage (flow/endpoint_census.py).
# Reads LEVEL, STAGE_IN, STAGE_OUT and CENSUS_OUT; behind the tree the clocks propagate.

if {[info exists ::env(CENSUS_AFTER_TREE)] && $::env(CENSUS_AFTER_TREE)} {
  set stage_after_tree 1
}
source flow/open.tcl
if {[file extension $stage_in] eq ".v"} {
  # The synthesized netlist, before placement: wires by fan-out as synthesis timed them
  set census_source "synthesis netlist, no wires"
} elseif {[info exists ::env(CENSUS_EXTRACT)] && $::env(CENSUS_EXTRACT)} {
  extract_parasitics -ext_model_file $kit_rc_rules {*}$layout_extract_options
  set census_source "extracted wires"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set census_source "placement estimate"
}

# The port budgets count from the registers' mean clock arrival, which the wires move.
if {[info exists stage_after_tree] && $stage_after_tree} {
  read_constraints
}

set out [open $::env(CENSUS_OUT) w]
puts $out "# endpoint\tslack_ps ($census_source, slow corner, func mode)"
set count 0
set endpoints [concat [all_registers -data_pins] [get_pins -quiet *u_icg*/ENA] [all_outputs]]
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack eq ""} continue
  puts $out "[get_full_name $pin]\t[format %.1f $slack]"
  incr count
}
close $out
puts "census: $count timed endpoints written to $::env(CENSUS_OUT)"
