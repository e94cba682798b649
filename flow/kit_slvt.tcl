# ASAP7's SLVT cells, for a level whose Vt plan may use them (flow/vt_plan.tcl). They are
# read beside LVT and RVT at every corner and stage, and repair never picks them itself.

if {[info exists kit_slvt_read]} {
  return
}
set kit_slvt_read 1

lappend kit_cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach {corner tag} {slow SS typical TT fast FF} {
  lappend kit_libs($corner) \
    $kit_lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SIMPLE_SLVT_${tag}_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_AO_SLVT_${tag}_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_OA_SLVT_${tag}_nldm_211120.lib.gz \
    $kit_lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib
}
lappend kit_dont_use *_ASAP7_75t_SL
lappend kit_fill_cells FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL \
  DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
