# Aldeyjarfoss-RTU top level, 1.2 GHz grade: limits from the specification

kind = "block"
kit = "asap7"
cells = 28000

# Core clock at 1.2 GHz (SS, 0.63 V, 100 C) in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# APB at 100 MHz, asynchronous to the core
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The neighbouring units run on the same clock, so each link keeps its share of the
# 1.1 GHz period: hand-off 45.1%, dispatch 50.1%, box and triangle test unit 64.9%

# Leaf hand-off link
[[timing.port]]
name = ["lh_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Ray dispatch link
[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Box and triangle test unit: its operand bypass takes most of its cycle
[[timing.port]]
name = ["bt_*"]
modes = ["func"]
input_ns = [0.0, 0.541]
output_ns = [0.0, 0.541]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The top's share of the 2.4% drop at the workload's power (3% at 1.25 times peak)
[limits]
ir_drop_pct = 2.0

# Each SRAM is taken as 5 mW for IR drop
[power]
macro_mw.fakeram7_64x256 = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One transform per cycle sustained, measured by the workload run
[[goal]]
figure = "bench_transforms_per_cycle"
min = 1.0

# At most 18 cycles from hand-off to output without contention
[[goal]]
figure = "bench_latency_cycles"
max = 18

# Outline of the 1.1 GHz top, so that the grade keeps its bump map and package
[[goal]]
figure = "die_area_um2"
max = 87400
