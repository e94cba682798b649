# Release 1.4.1: the top of the 1.2 GHz grade, release 1.4, with release 1.3.2's ECO
include = "signoff/rtu_top_1200.limits.toml"
design = "designs/rtu_top_1200_eco3.json"

[files]
synth = "build/rtu_top_1200_eco3/synth/synth.v"
def = "build/rtu_top_1200_eco3/15_eco.def"
gds = "build/rtu_top_1200_eco3/rtu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rtu_top_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rtu_top.shift.sdc"]

# Scan ports, static in functional mode: the tiles' chains cross the die from the north edge
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Crossings between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.confirm_q", "u_apb_regs.notice_raised_q", "u_apb_regs.snapshot_ack_q", "u_apb_regs.snapshot_request_q", "u_apb_regs.start_ack_q", "u_apb_regs.start_request_q", "u_mbist.done_q", "u_mbist.draining_q", "u_mbist.running_q"]
reason = "request, acknowledge and BIST status flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
reason = "the core reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1_q", "u_apb_reset_sync.stage2_q"]
reason = "the APB reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2_q"]
reason = "the synchronized APB reset reaches the clk half of the handshakes through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_q"]
to = ["u_apb_regs.snapshot_q"]
reason = "the held counters stay stable from the snapshot request until its acknowledge is seen in pclk, which loads them"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q"]
to = ["u_apb_regs.fail_q"]
reason = "the fail bits stay stable once the BIST is done, and are copied in pclk only after the synchronized done flag"

# APB bits that the registers ignore
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the 32-bit word, ignored as the interface document says"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits of the control word, the only writable register, ignored on write"

# Lock-up latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock gate's flops to another's, transparent while clk is low and clocked from the branch of the flop ahead of each, so the bit crosses half a cycle later (flow/scan_stitch.tcl)"

[[macro]]
name = "rtu_tile"
lef = "build/rtu_tile_1200/views/rtu_tile.lef"
gds = "build/rtu_tile_1200/rtu_tile.gds"
lib = { slow = "build/rtu_tile_1200/views/rtu_tile_slow.lib", typical = "build/rtu_tile_1200/views/rtu_tile_typical.lib", fast = "build/rtu_tile_1200/views/rtu_tile_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]", "scan_out[13]", "scan_out[14]", "scan_out[15]", "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]", "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]", "scan_out[29]", "scan_out[30]", "scan_out[31]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and after placement the top's flops are stitched into its own chains and behind each tile chain, between the tile's scan_out pin and its port, with lock-up latches where a chain passes from one clock gate's flops to another's"

# Peak power is the workload's sustained stream, a hand-off every cycle, so power and
# IR take that window of the run. Bump feed points from flow/ir_top.tcl
# (build/rtu_top_1200/reports/power_sources.toml, the same bump map as the release).
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
sources.VDD = [["M9", 29.100, 19.667], ["M9", 29.100, 25.000], ["M9", 29.100, 30.333], ["M9", 23.900, 19.667], ["M9", 23.900, 25.000], ["M9", 23.900, 30.333], ["M9", 18.700, 19.667], ["M9", 18.700, 25.000], ["M9", 18.700, 30.333], ["M9", 29.100, 119.667], ["M9", 29.100, 125.000], ["M9", 29.100, 130.333], ["M9", 23.900, 119.667], ["M9", 23.900, 125.000], ["M9", 23.900, 130.333], ["M9", 18.700, 119.667], ["M9", 18.700, 125.000], ["M9", 18.700, 130.333], ["M9", 29.100, 219.667], ["M9", 29.100, 225.000], ["M9", 29.100, 230.333], ["M9", 23.900, 219.667], ["M9", 23.900, 225.000], ["M9", 23.900, 230.333], ["M9", 18.700, 219.667], ["M9", 18.700, 225.000], ["M9", 18.700, 230.333], ["M9", 81.100, 69.667], ["M9", 81.100, 75.000], ["M9", 81.100, 80.333], ["M9", 75.900, 69.667], ["M9", 75.900, 75.000], ["M9", 75.900, 80.333], ["M9", 70.700, 69.667], ["M9", 70.700, 75.000], ["M9", 70.700, 80.333], ["M9", 81.100, 169.667], ["M9", 81.100, 175.000], ["M9", 81.100, 180.333], ["M9", 75.900, 169.667], ["M9", 75.900, 175.000], ["M9", 75.900, 180.333], ["M9", 70.700, 169.667], ["M9", 70.700, 175.000], ["M9", 70.700, 180.333], ["M9", 81.100, 269.667], ["M9", 81.100, 275.000], ["M9", 75.900, 269.667], ["M9", 75.900, 275.000], ["M9", 70.700, 269.667], ["M9", 70.700, 275.000], ["M9", 132.650, 19.667], ["M9", 132.650, 25.000], ["M9", 132.650, 30.333], ["M9", 127.900, 19.667], ["M9", 127.900, 25.000], ["M9", 127.900, 30.333], ["M9", 122.700, 19.667], ["M9", 122.700, 25.000], ["M9", 122.700, 30.333], ["M9", 117.650, 19.667], ["M9", 117.650, 25.000], ["M9", 117.650, 30.333], ["M9", 132.650, 119.667], ["M9", 132.650, 125.000], ["M9", 132.650, 130.333], ["M9", 127.900, 119.667], ["M9", 127.900, 125.000], ["M9", 127.900, 130.333], ["M9", 122.700, 119.667], ["M9", 122.700, 125.000], ["M9", 122.700, 130.333], ["M9", 117.650, 119.667], ["M9", 117.650, 125.000], ["M9", 117.650, 130.333], ["M9", 132.650, 219.667], ["M9", 132.650, 225.000], ["M9", 132.650, 230.333], ["M9", 127.900, 219.667], ["M9", 127.900, 225.000], ["M9", 127.900, 230.333], ["M9", 122.700, 219.667], ["M9", 122.700, 225.000], ["M9", 122.700, 230.333], ["M9", 117.650, 219.667], ["M9", 117.650, 225.000], ["M9", 117.650, 230.333], ["M9", 179.900, 69.667], ["M9", 179.900, 75.000], ["M9", 179.900, 80.333], ["M9", 174.700, 69.667], ["M9", 174.700, 75.000], ["M9", 174.700, 80.333], ["M9", 169.500, 69.667], ["M9", 169.500, 75.000], ["M9", 169.500, 80.333], ["M9", 179.900, 169.667], ["M9", 179.900, 175.000], ["M9", 179.900, 180.333], ["M9", 174.700, 169.667], ["M9", 174.700, 175.000], ["M9", 174.700, 180.333], ["M9", 169.500, 169.667], ["M9", 169.500, 175.000], ["M9", 169.500, 180.333], ["M9", 179.900, 269.667], ["M9", 179.900, 275.000], ["M9", 174.700, 269.667], ["M9", 174.700, 275.000], ["M9", 169.500, 269.667], ["M9", 169.500, 275.000], ["M9", 231.900, 19.667], ["M9", 231.900, 25.000], ["M9", 231.900, 30.333], ["M9", 226.700, 19.667], ["M9", 226.700, 25.000], ["M9", 226.700, 30.333], ["M9", 221.500, 19.667], ["M9", 221.500, 25.000], ["M9", 221.500, 30.333], ["M9", 217.050, 19.667], ["M9", 217.050, 25.000], ["M9", 217.050, 30.333], ["M9", 231.900, 119.667], ["M9", 231.900, 125.000], ["M9", 231.900, 130.333], ["M9", 226.700, 119.667], ["M9", 226.700, 125.000], ["M9", 226.700, 130.333], ["M9", 221.500, 119.667], ["M9", 221.500, 125.000], ["M9", 221.500, 130.333], ["M9", 217.050, 119.667], ["M9", 217.050, 125.000], ["M9", 217.050, 130.333], ["M9", 231.900, 219.667], ["M9", 231.900, 225.000], ["M9", 231.900, 230.333], ["M9", 226.700, 219.667], ["M9", 226.700, 225.000], ["M9", 226.700, 230.333], ["M9", 221.500, 219.667], ["M9", 221.500, 225.000], ["M9", 221.500, 230.333], ["M9", 217.050, 219.667], ["M9", 217.050, 225.000], ["M9", 217.050, 230.333], ["M9", 278.700, 69.667], ["M9", 278.700, 75.000], ["M9", 278.700, 80.333], ["M9", 273.500, 69.667], ["M9", 273.500, 75.000], ["M9", 273.500, 80.333], ["M9", 268.300, 69.667], ["M9", 268.300, 75.000], ["M9", 268.300, 80.333], ["M9", 278.700, 169.667], ["M9", 278.700, 175.000], ["M9", 278.700, 180.333], ["M9", 273.500, 169.667], ["M9", 273.500, 175.000], ["M9", 273.500, 180.333], ["M9", 268.300, 169.667], ["M9", 268.300, 175.000], ["M9", 268.300, 180.333], ["M9", 278.700, 269.667], ["M9", 278.700, 275.000], ["M9", 273.500, 269.667], ["M9", 273.500, 275.000], ["M9", 268.300, 269.667], ["M9", 268.300, 275.000]]
sources.VSS = [["M9", 31.700, 69.667], ["M9", 31.700, 75.000], ["M9", 31.700, 80.333], ["M9", 26.500, 69.667], ["M9", 26.500, 75.000], ["M9", 26.500, 80.333], ["M9", 21.300, 69.667], ["M9", 21.300, 75.000], ["M9", 21.300, 80.333], ["M9", 31.700, 169.667], ["M9", 31.700, 175.000], ["M9", 31.700, 180.333], ["M9", 26.500, 169.667], ["M9", 26.500, 175.000], ["M9", 26.500, 180.333], ["M9", 21.300, 169.667], ["M9", 21.300, 175.000], ["M9", 21.300, 180.333], ["M9", 31.700, 269.667], ["M9", 31.700, 275.000], ["M9", 26.500, 269.667], ["M9", 26.500, 275.000], ["M9", 21.300, 269.667], ["M9", 21.300, 275.000], ["M9", 82.950, 19.667], ["M9", 82.950, 25.000], ["M9", 82.950, 30.333], ["M9", 78.500, 19.667], ["M9", 78.500, 25.000], ["M9", 78.500, 30.333], ["M9", 73.300, 19.667], ["M9", 73.300, 25.000], ["M9", 73.300, 30.333], ["M9", 68.100, 19.667], ["M9", 68.100, 25.000], ["M9", 68.100, 30.333], ["M9", 82.950, 119.667], ["M9", 82.950, 125.000], ["M9", 82.950, 130.333], ["M9", 78.500, 119.667], ["M9", 78.500, 125.000], ["M9", 78.500, 130.333], ["M9", 73.300, 119.667], ["M9", 73.300, 125.000], ["M9", 73.300, 130.333], ["M9", 68.100, 119.667], ["M9", 68.100, 125.000], ["M9", 68.100, 130.333], ["M9", 82.950, 219.667], ["M9", 82.950, 225.000], ["M9", 82.950, 230.333], ["M9", 78.500, 219.667], ["M9", 78.500, 225.000], ["M9", 78.500, 230.333], ["M9", 73.300, 219.667], ["M9", 73.300, 225.000], ["M9", 73.300, 230.333], ["M9", 68.100, 219.667], ["M9", 68.100, 225.000], ["M9", 68.100, 230.333], ["M9", 130.500, 69.667], ["M9", 130.500, 75.000], ["M9", 130.500, 80.333], ["M9", 125.300, 69.667], ["M9", 125.300, 75.000], ["M9", 125.300, 80.333], ["M9", 120.100, 69.667], ["M9", 120.100, 75.000], ["M9", 120.100, 80.333], ["M9", 130.500, 169.667], ["M9", 130.500, 175.000], ["M9", 130.500, 180.333], ["M9", 125.300, 169.667], ["M9", 125.300, 175.000], ["M9", 125.300, 180.333], ["M9", 120.100, 169.667], ["M9", 120.100, 175.000], ["M9", 120.100, 180.333], ["M9", 130.500, 269.667], ["M9", 130.500, 275.000], ["M9", 125.300, 269.667], ["M9", 125.300, 275.000], ["M9", 120.100, 269.667], ["M9", 120.100, 275.000], ["M9", 182.350, 19.667], ["M9", 182.350, 25.000], ["M9", 182.350, 30.333], ["M9", 177.300, 19.667], ["M9", 177.300, 25.000], ["M9", 177.300, 30.333], ["M9", 172.100, 19.667], ["M9", 172.100, 25.000], ["M9", 172.100, 30.333], ["M9", 167.350, 19.667], ["M9", 167.350, 25.000], ["M9", 167.350, 30.333], ["M9", 182.350, 119.667], ["M9", 182.350, 125.000], ["M9", 182.350, 130.333], ["M9", 177.300, 119.667], ["M9", 177.300, 125.000], ["M9", 177.300, 130.333], ["M9", 172.100, 119.667], ["M9", 172.100, 125.000], ["M9", 172.100, 130.333], ["M9", 167.350, 119.667], ["M9", 167.350, 125.000], ["M9", 167.350, 130.333], ["M9", 182.350, 219.667], ["M9", 182.350, 225.000], ["M9", 182.350, 230.333], ["M9", 177.300, 219.667], ["M9", 177.300, 225.000], ["M9", 177.300, 230.333], ["M9", 172.100, 219.667], ["M9", 172.100, 225.000], ["M9", 172.100, 230.333], ["M9", 167.350, 219.667], ["M9", 167.350, 225.000], ["M9", 167.350, 230.333], ["M9", 229.300, 69.667], ["M9", 229.300, 75.000], ["M9", 229.300, 80.333], ["M9", 224.100, 69.667], ["M9", 224.100, 75.000], ["M9", 224.100, 80.333], ["M9", 218.900, 69.667], ["M9", 218.900, 75.000], ["M9", 218.900, 80.333], ["M9", 229.300, 169.667], ["M9", 229.300, 175.000], ["M9", 229.300, 180.333], ["M9", 224.100, 169.667], ["M9", 224.100, 175.000], ["M9", 224.100, 180.333], ["M9", 218.900, 169.667], ["M9", 218.900, 175.000], ["M9", 218.900, 180.333], ["M9", 229.300, 269.667], ["M9", 229.300, 275.000], ["M9", 224.100, 269.667], ["M9", 224.100, 275.000], ["M9", 218.900, 269.667], ["M9", 218.900, 275.000], ["M9", 281.300, 19.667], ["M9", 281.300, 25.000], ["M9", 281.300, 30.333], ["M9", 276.100, 19.667], ["M9", 276.100, 25.000], ["M9", 276.100, 30.333], ["M9", 270.900, 19.667], ["M9", 270.900, 25.000], ["M9", 270.900, 30.333], ["M9", 281.300, 119.667], ["M9", 281.300, 125.000], ["M9", 281.300, 130.333], ["M9", 276.100, 119.667], ["M9", 276.100, 125.000], ["M9", 276.100, 130.333], ["M9", 270.900, 119.667], ["M9", 270.900, 125.000], ["M9", 270.900, 130.333], ["M9", 281.300, 219.667], ["M9", 281.300, 225.000], ["M9", 281.300, 230.333], ["M9", 276.100, 219.667], ["M9", 276.100, 225.000], ["M9", 276.100, 230.333], ["M9", 270.900, 219.667], ["M9", 270.900, 225.000], ["M9", 270.900, 230.333]]

# Release 1.4.1 is a functional ECO on release 1.4's routed top: the patched cones of the
# APB registers' status go in, and only the new cells may move.
[frozen]
start = "build/rtu_top_1200/13_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates of the old cones that the sweep removed, then the flops that the ECO added
# (make 1200_eco3-frozen compares the list with the ECO)
# except: written by flow/eco1_frozen.py from the ECO stage's report
except = [
  "_30574_",
  "_30575_",
  "_30576_",
  "_30577_",
  "_30578_",
  "_30580_",
  "_30581_",
  "_30582_",
  "_30583_",
  "_30584_",
  "_30585_",
  "_30586_",
  "_30713_",
  "_30714_",
  "_30715_",
  "_31189_",
  "_31190_",
  "_31192_",
  "_31193_",
  "_31194_",
  "_31195_",
  "_31196_",
  "_31198_",
  "_31199_",
  "_31201_",
  "_31204_",
  "_31206_",
  "_34155_",
  "_34156_",
  "_34158_",
  "_34159_",
  "_34160_",
  "_34161_",
  "_34162_",
  "_34164_",
  "_34165_",
  "_34166_",
  "_34167_",
  "_34168_",
  "_35004_",
  "_35006_",
  "_35020_",
  "_36107_",
  "_36108_",
  "_36110_",
  "_36111_",
  "_36112_",
  "_36113_",
  "_36114_",
  "_36124_",
  "_36125_",
  "_36143_",
  "rebuffer13039",
  "rebuffer13200",
  "rebuffer13201",
  "rebuffer13202",
  "u_apb_regs.hold_off_q$_DFF_P_",
  "u_apb_regs.phase_before_q[0]$_DFF_P_",
  "u_apb_regs.phase_before_q[1]$_DFF_P_",
]
# end of except
reason = "release 1.4.1 changes only the cones of the BIST phase in the APB registers' status"

# Targets of release 1.4.1 on the grade's top, release 1.4's
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cells_moved"
max = 0
