# Release 1.4: the tile of the 1.2 GHz grade, implemented again from release 1.3's sources
include = "signoff/rtu_tile_1200.limits.toml"
design = "designs/rtu_tile_1200.json"

[files]
synth = "build/rtu_tile_1200/synth/synth.v"
def = "build/rtu_tile_1200/13_eco.def"
gds = "build/rtu_tile_1200/rtu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_tile.shift.sdc"]

# The grade keeps the tile's 232 ps share at each port and the spine takes the cut of
# the period (floorplan document, The 1.2 GHz grade). The operand valid bit opens the
# first stage's clock gates and gets 40 ps more of the period than the other operands.
[[timing.port]]
name = ["op_valid"]
modes = ["func"]
input_ns = [0.023, 0.534]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Operand bundle from the operand register at the spine centre; the minimum is the
# routed top's earliest arrival at the fast corner less 10 ps (floorplan document)
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.023, 0.574]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Advance and reset from the spine's east end
[[timing.port]]
name = ["advance", "rst_n"]
modes = ["func"]
input_ns = [0.075, 0.574]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Results to the merge register at the spine's east end
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.574]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports, static in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.574]
output_ns = [0.0, 0.574]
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

# Targets of release 1.4 on the grade's tile
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010
