# ppb_top: top level with four ppb_slice instances
kind = "block"
kit = "asap7"

# estimated at 15,000 cells of its own, corrected at RTL freeze to 50,000
# logic cells (57,600 at synthesis); ceiling at twice the estimate
cells = 100000

# core clock 1.1 GHz; scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "func_half"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# register ring, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "func_half", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# parser, west
[[timing.port]]
name = "prs_*"
modes = ["func", "func_half"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# search request, north
[[timing.port]]
name = "srq_*"
modes = ["func", "func_half"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# search response, north
[[timing.port]]
name = "srs_*"
modes = ["func", "func_half"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# traffic manager dispatch, east
[[timing.port]]
name = "tmd_*"
modes = ["func", "func_half"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring, south, on ring_clk
[[timing.port]]
name = "ring_in_*"
modes = ["func", "func_half", "shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "func_half", "shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# static IR is 3% per rail at 1.25 times peak power, so 2.4% at the
# workload's power; the top takes 2.1% of it and each slice 0.3%
[limits]
ir_drop_pct = 2.1

# SRAM power at peak, per instance
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 1.4

# top routes on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one header in and one out per cycle, from the sustained workload
[[goal]]
figure = "bench_headers_per_kcycle"
min = 1000

# a resolved next head dispatches at most four cycles after its flow's previous one
[[goal]]
figure = "bench_head_advance_cycles"
max = 4

# outline at RTL freeze: four slices at 53% utilization, 10 um channels, and a
# north band for the corrected top at no more than 45% fill of its rows with
# its routed cell area
[[goal]]
figure = "die_area_um2"
max = 127000
