# rtu_top settings for the functional ECO of release 1.4.1 on the routed top of the 1.2 GHz
# grade, release 1.4: the grade's, with the ECO settings of the 1.1 GHz top's ECOs

source flow/rtu_top_1200.cfg.tcl

# The repair behind the ECO takes on only what would fail sign-off: the routed top keeps
# its hold buffers and its setup without a new round of repair, and the new cones' hold
# keeps the grade's aim.
set eco_setup_margin 0
set eco_setup_target 0
unset -nocomplain hold_trim_keep
set eco_hold_margin $hold_margin
