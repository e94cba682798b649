# Aldeyjarfoss-RTU tile, 1.2 GHz grade: limits from the specification

kind = "block"
kit = "asap7"
cells = 52000

# Core clock at 1.2 GHz (SS, 0.63 V, 100 C) in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# Outline of the 1.1 GHz tile, so that the grade takes the same abstract and bump offsets
[[goal]]
figure = "die_area_um2"
max = 4780
