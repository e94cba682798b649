# ASAP7 views used by every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $platform/lib/NLDM

set kit_tech_lef $platform/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set kit_ram_lef $platform/lef/fakeram7_64x256.lef
set kit_rc_script $platform/setRC.tcl
set kit_rc_rules $platform/rcx_patterns.rules
set kit_tracks_script $platform/openRoad/make_tracks.tcl

# Liberty by corner, LVT then RVT
foreach {corner tag} {slow SS typical TT fast FF} {
  set kit_libs($corner) {}
  foreach vt {LVT RVT} {
    lappend kit_libs($corner) \
      $kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
# The memory has one view, at the typical corner.
set kit_ram_lib $kit_lib_dir/fakeram7_64x256.lib

set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_R
# Fillers of both flavours, since a gap takes the implant of its neighbours
set kit_fill_cells {}
foreach vt {L R} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend kit_fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set kit_tap_distance 25
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
# The kit's RC script gives M8 and M9 no resistance, which the IR solver refuses;
# these are the extraction rules' values, in kohm per um.
set kit_upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
# The kit estimates clock wires at 51 ohm/um; the tree runs on M5 and above, at 19.
set clock_wire_layer M5
