# Views of a routed level for integration, one corner a session

source flow/kit.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/options.tcl
set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)

foreach lib [concat $kit_libs($corner) [macro_libs $corner]] {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# As for the tile's views, the port driver stays out of the model's arcs.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
}
