# Aldeyjarfoss-RTU tile: limits from the specification

kind = "block"
kit = "asap7"
cells = 52000

# Core clock at 1.1 GHz (SS, 0.63 V, 100 C) in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The tile's share of the 2.4% drop at the workload's power (3% at 1.25 times peak)
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M7"

# Outline at RTL freeze: 58% utilization after growth, 68.58 x 69.66 um
[[goal]]
figure = "die_area_um2"
max = 4780
