# Tile views for the top, one corner a session

source flow/kit.tcl
source flow/$::env(LEVEL).cfg.tcl
source flow/options.tcl
set corner $::env(VIEW_CORNER)

foreach lib $kit_libs($corner) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# The views must not carry the port driver, which names a slow-corner cell and
# would be counted into every arc of the model, so the SDC is read without it.
rename set_driving_cell set_driving_cell_of_block
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
source $kit_rc_script
extract_parasitics -ext_model_file $kit_rc_rules {*}$layout_extract_options

set views [file dirname $::env(STAGE_IN)]/views
file mkdir $views
write_timing_model -library_name rtu_tile_$corner -cell_name rtu_tile $views/rtu_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/rtu_tile.lef
}
