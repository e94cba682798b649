# rtu_top settings for the functional ECO of release 1.3.1 on the routed top of release 1.3

source flow/rtu_top_eco1.cfg.tcl

# The repair behind the ECO takes on only what would fail sign-off: the routed top keeps
# its hold buffers and its 20 ps of setup without a new round of repair.
set eco_setup_margin 0
set eco_setup_target 0
unset hold_trim_keep
# The new cones' hold must keep the top's aim of 10 ps, not only stay positive: the
# sweep took the old cones' hold buffers with them.
set eco_hold_margin $hold_margin
