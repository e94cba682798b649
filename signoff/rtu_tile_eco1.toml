include = "signoff/rtu_tile.limits.toml"
design = "designs/rtu_tile_eco1.json"

[files]
synth = "build/rtu_tile_eco1/synth/synth.v"
def = "build/rtu_tile_eco1/15_eco.def"
gds = "build/rtu_tile_eco1/rtu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.shift.sdc"]

# The operand valid bit opens the first stage's clock gates and gets 40 ps more of the
# period than the other operands (floorplan document, port budgets).
[[timing.port]]
name = ["op_valid"]
modes = ["func"]
input_ns = [0.023, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Operand bundle from the operand register at the spine centre; the minimum is the
# routed top's earliest arrival at the fast corner less 10 ps (floorplan document)
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.023, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Advance and reset from the spine's east end
[[timing.port]]
name = ["advance", "rst_n"]
modes = ["func"]
input_ns = [0.075, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Results to the merge register at the spine's east end
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports, static in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The spine's ports arrive no sooner in scan shift than in functional mode.
[[timing.port]]
name = ["op_*"]
modes = ["shift"]
input_ns = [0.023, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["advance", "rst_n"]
modes = ["shift"]
input_ns = [0.075, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clock and test ports in functional mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The error terms are magnitudes, so their sign bits go unread.
[[allow]]
what = "unread_input"
names = ["op_err[15]", "op_err[31]", "op_err[47]", "op_err[63]"]
reason = "the error terms are non-negative binary16 magnitudes and the tile reads bits 0 to 14 of each"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates take scan_en; test_mode reaches the tile only to keep its test ports like the top's"

# The memory model for the bench, which runs the whole unit around the tile
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

# Peak power is the workload's sustained stream, a hand-off every cycle.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# Release 1.3 is an ECO on the routed tile of release 1.2: the patched cones go in and
# only the new and resized cells may move.
[frozen]
start = "build/rtu_tile/13_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the old cones that the sweep removed, then the flops that the ECO added
# (make eco1-frozen compares the list with the ECO)
# except: written by flow/eco1_frozen.py from the ECO stage's report
except = [
  "_18643_",
  "_18697_",
  "_28655_",
  "_28901_",
  "_28902_",
  "_28903_",
  "_28905_",
  "_28906_",
  "_28907_",
  "_28910_",
  "_28913_",
  "_28914_",
  "_28915_",
  "_28918_",
  "_28921_",
  "_28923_",
  "_28924_",
  "_28925_",
  "_28927_",
  "_28928_",
  "_28929_",
  "_28930_",
  "_28932_",
  "_28934_",
  "_28935_",
  "_28936_",
  "_28937_",
  "_30227_",
  "_30321_",
  "_30322_",
  "_30436_",
  "_30439_",
  "_30440_",
  "_30650_",
  "_30651_",
  "_30652_",
  "_30654_",
  "_30655_",
  "_30656_",
  "_30658_",
  "_30659_",
  "rebuffer543",
  "remap1006",
  "flush_5q[0]$_DFF_P_",
  "flush_5q[1]$_DFF_P_",
  "flush_5q[2]$_DFF_P_",
  "flush_5q[3]$_DFF_P_",
  "flush_5q[4]$_DFF_P_",
  "flush_6q[0]$_DFF_P_",
  "flush_6q[1]$_DFF_P_",
  "flush_6q[2]$_DFF_P_",
  "flush_6q[3]$_DFF_P_",
  "flush_6q[4]$_DFF_P_",
  "flush_levels_4q[0]$_DFF_P_",
  "flush_levels_4q[10]$_DFF_P_",
  "flush_levels_4q[11]$_DFF_P_",
  "flush_levels_4q[12]$_DFF_P_",
  "flush_levels_4q[13]$_DFF_P_",
  "flush_levels_4q[14]$_DFF_P_",
  "flush_levels_4q[1]$_DFF_P_",
  "flush_levels_4q[2]$_DFF_P_",
  "flush_levels_4q[3]$_DFF_P_",
  "flush_levels_4q[4]$_DFF_P_",
  "flush_levels_4q[5]$_DFF_P_",
  "flush_levels_4q[6]$_DFF_P_",
  "flush_levels_4q[7]$_DFF_P_",
  "flush_levels_4q[8]$_DFF_P_",
  "flush_levels_4q[9]$_DFF_P_",
]
# end of except
reason = "the ECO removes the gates of the changed registers' old cones that nothing else reads, and adds the flush registers flush_levels_4q, flush_5q and flush_6q to the clock tree of the stage gates 4, 5 and 6; nothing else of the release's placement or clock tree may change"

# Targets of release 1.3 on the ECO tile
[[goal]]
figure = "setup_slack_ns"
min = 0.018

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 10.40

[[goal]]
figure = "ir_drop_pct"
max = 0.25

[[goal]]
figure = "cells_moved"
max = 0
