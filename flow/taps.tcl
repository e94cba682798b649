# Tap and end cells

source flow/open.tcl

tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_row_halo_x -halo_width_y $macro_row_halo_y

save_stage
