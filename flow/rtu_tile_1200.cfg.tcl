# rtu_tile settings of the 1.2 GHz grade, over the release's (flow/rtu_tile.cfg.tcl)

source flow/rtu_tile.cfg.tcl

set sdc(func) constraints/rtu_tile_1200.func.sdc

# Floorplan: the release's core, 66.42 um square inside the same margins, so that the
# grade has the release's outline, pins and abstract
set core_side 66.42

# Vt plan: none. The trial met the period at every stage with LVT (run 25), so the tile
# takes no SLVT cell.

# Hold: sign-off read the trial's tile at +9.7 ps of hold at the fast corner where the
# flow's repair had aimed at 10 (run 25); three more put every stage's repair above the
# grade's target of +10 ps.
set hold_margin 13

# Hold repair may take the kit's delay cells (HB1xp67 to HB4xp67), which the kit's list
# bars with every other fractional-drive cell. The grade's tile took 1,450 buffers of
# 128 um2 for hold, and filled 62.8% of the release's core against the 58% +- 4 target;
# the delay cells give the same hold with 792 cells of 54 um2 (run 29). The other
# fractional-drive cells stay barred.
set kit_dont_use [lsearch -all -inline -not -exact $kit_dont_use *xp*_ASAP7*]
foreach name {
  A2O1A1Ixp33 A2O1A1O1Ixp25 AOI211xp5 AOI21xp33 AOI21xp5 AOI221xp5 AOI222xp33
  AOI22xp33 AOI22xp5 AOI311xp33 AOI31xp33 AOI31xp67 AOI321xp33 AOI322xp5 AOI32xp33
  AOI331xp33 AOI332xp33 AOI333xp33 AOI33xp33 FILLERxp5 HAxp5 INVxp33 INVxp67 MAJIxp5
  NAND2xp33 NAND2xp5 NAND2xp67 NAND3xp33 NAND4xp25 NAND4xp75 NAND5xp2 NOR2xp33
  NOR2xp67 NOR3xp33 NOR4xp25 NOR4xp75 NOR5xp2 O2A1O1Ixp33 O2A1O1Ixp5 OAI211xp5
  OAI21xp33 OAI21xp5 OAI221xp5 OAI222xp33 OAI22xp33 OAI22xp5 OAI311xp33 OAI31xp33
  OAI31xp67 OAI321xp33 OAI322xp33 OAI32xp33 OAI331xp33 OAI332xp33 OAI333xp33
  OAI33xp33 XNOR2xp5 XOR2xp5
} {
  lappend kit_dont_use ${name}_ASAP7*
}

# The port budgets count from the register nearest the mean clock arrival. Chosen on a
# stage's input, before its wires, that register stood up to 120 ps from the mean at the
# top's global route, and the flow then read its input paths 13 ps worse than with the
# register chosen on the wires, as sign-off chooses it (run 25). The grade's stages read
# the constraints again once they have their wires.
set constraints_after_parasitics 1
