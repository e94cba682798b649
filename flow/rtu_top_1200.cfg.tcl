# rtu_top settings of the 1.2 GHz grade, over the release's (flow/rtu_top.cfg.tcl)

source flow/rtu_top.cfg.tcl
source flow/kit_slvt.tcl

set macro_lefs [list build/rtu_tile_1200/views/rtu_tile.lef $kit_ram_lef]
proc macro_libs {corner} {
  list build/rtu_tile_1200/views/rtu_tile_$corner.lib $::kit_ram_lib
}
set tile_power_file build/rtu_tile_1200/views/rtu_tile_power.txt
set sdc(func) constraints/rtu_top_1200.func.sdc
set sdc_layout_extra constraints/rtu_top_1200.budgets.sdc
set sdc_eco_extra constraints/rtu_top_1200.eco.sdc

# Scan: the grade's tile chains as its own stitch makes them (build/rtu_tile_1200/8_stitch.log)
set scan_segments {clk rtu_tile {549 550 549 550}}

# Vt plan (flow/vt_plan.tcl): LVT as in the release, and SLVT only on the worst path into
# each endpoint of the intake and the merge unit that stands under 40 ps of setup behind
# the tree and again behind the global route, before each stage's repair. In the trial
# (run 25) these were the only units under +10 ps behind the tree: the dispatch inputs'
# decode into u_intake.dispatch_group (-16 ps, 58 endpoints, a 333 ps cone of OR3 and
# OA332 behind the 417 ps port budget), bt_ready into the output gate's copies (-10 ps)
# and the merge's buffer count (-2 ps). Every other unit kept over 30 ps.
set vt_plan_cones {u_intake.*/D u_merge.*/D u_merge.*/ENA}
set vt_plan_slack 40
set vt_plan_rounds 3
set vt_plan_stages {cts groute}

# The port budgets count from the register nearest the mean clock arrival. Chosen on a
# stage's input, before its wires, that register stood up to 120 ps from the mean at the
# top's global route, and the flow then read its input paths 13 ps worse than with the
# register chosen on the wires, as sign-off chooses it (run 25). The grade's stages read
# the constraints again once they have their wires.
set constraints_after_parasitics 1

# bt_ready opens the output register's clock gate within 833 - 541 = 292 ps. On the first
# routed grade top sign-off kept +2.3 ps on that gating check (run 25): the cone from the
# port is 105 ps, already SLVT, and the copies' clock pins stand 109 ps ahead of the
# reference register with 48 ps of setup. SLVT copies set up about 10 ps sooner (the
# kit's tables), and copies over 5 by 4 regions of about 13 flops each have shallower
# trees, which put each copy's clock pin later (3 by 2 to 4 by 3 gained 13 ps in run 21).
set tree_gate_copies {u_merge.u_output_gate.u_icg 5 4 ICGx2_ASAP7_75t_SL}

# The registers that bt_ready, the dispatch and the hand-off feed through the merge's and
# the intake's decode stood 58 to 88 ps ahead of the reference register on the routed
# grade top, and each of those paths kept under 5 ps (runs 25 and 26). A delay cell ahead
# of the leaf buffers that clock them moves them about 25 ps later, towards the mean.
set tree_leaf_delay {BUFx2_ASAP7_75t_R 1 {u_merge.buffer_write* u_merge.buffer_count* u_intake.dispatch_group* u_intake.dispatch_after* u_intake.handoff_group*}}

# Hold: sign-off read the third attempt's top at +9.95 ps of hold at the fast corner where
# the flow's repair had aimed at 10 and read 10.1 (run 26); four more put every stage's
# repair above the grade's target of +10 ps.
set hold_margin 14

# Supply: sign-off read the grade's top at 2.12% of static drop on VDD (limit 2.0%), with
# the worst at a BUFx16f leaf buffer of the tree at the south-west corner of u_bank_2,
# midway between two VDD straps of M7 and under a VSS strap (run 26). The tree's x12 and
# x16 buffers start the legalisation midway between a VDD and a VSS strap, and then move
# with the rest: sign-off read 1.96%. Held there for good, the leaf buffers alone gave
# 2.18% (a broadcast root took the spot) and the whole tree cost bt_ready's gating
# check 8 ps (run 26).
set tree_buffer_straps {clkbuf* BUFx1[26]f_ASAP7_75t_* M7 free}

# Grid: with the tiles' own power counted (169.2 mW, release 1.3: 151.7), sign-off read
# the top's static drop at 2.003% on VDD against the 2.0% share, in the rows along the
# banks' edges at the operand gap (run 26). The spine's M7 straps stand twice as dense,
# 5.4 um a net, so that no cell is more than 2.7 um of rail from a strap of either net;
# they take 20% of M7 where they took 10%. The banks' M5 straps still fall between
# them, and the outline, pins and bump map are the release's.
set m7_strap {width 0.544 pitch 5.4 offset 2.7}
