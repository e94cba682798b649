# rtu_tile settings for the repair behind the functional ECO of release 1.3

source flow/rtu_tile.cfg.tcl

# Sign-off read the released tile 7.7 ps better than the flow's last timing (runs/),
# so ends under 20 ps count as failing and the repair aims at 25.
set eco_setup_margin 20
set eco_setup_target 25
