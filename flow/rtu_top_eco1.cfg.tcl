# rtu_top settings with the tile of release 1.3, for the views handed over

source flow/rtu_top.cfg.tcl

set macro_lefs [list build/rtu_tile_eco1/views/rtu_tile.lef $kit_ram_lef]
proc macro_libs {corner} {
  list build/rtu_tile_eco1/views/rtu_tile_$corner.lib $::kit_ram_lib
}
set tile_power_file build/rtu_tile_eco1/views/rtu_tile_power.txt
