# ppb_slice: the slice partition, placed four times in ppb_top
kind = "block"
kit = "asap7"

# planned at 24,000 cells; ceiling at twice the estimate
cells = 48000

# core clock 1.1 GHz; scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# static IR is 3% per rail at 1.25 times peak power, so 2.4% at the
# workload's power; the slice takes 0.3% of it and the top 2.1%
[limits]
ir_drop_pct = 0.3

# SRAM power at peak, per instance
[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram_256x64 = 2.0

# slices route on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: the slice's core sized for 53% utilization
[[goal]]
figure = "die_area_um2"
max = 21000
