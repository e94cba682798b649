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

# The port budgets count from the register nearest the mean clock arrival. Chosen on a
# stage's input, before its wires, that register stood up to 120 ps from the mean at the
# top's global route, and the flow then read its input paths 13 ps worse than with the
# register chosen on the wires, as sign-off chooses it (run 25). The grade's stages read
# the constraints again once they have their wires.
set constraints_after_parasitics 1
