# rtu_top settings for the functional ECO of release 1.3.2 on the routed top of release
# 1.3.1: those of release 1.3.1's ECO

source flow/rtu_top_eco2.cfg.tcl
