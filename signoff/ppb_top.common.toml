include = ["signoff/ppb_top.limits.toml", "signoff/ppb_top.bumps.toml"]
design = "designs/ppb_top.json"
# about three times the slice's cells, with the slices' layout merged in
patience = 3

[files]
synth = "build/ppb_top/results/asap7/ppb_top/base/1_2_yosys.v"
odb = "build/ppb_top/results/asap7/ppb_top/base/6_final.odb"
gds = "build/ppb_top/results/asap7/ppb_top/base/6_final.gds"

# modes, chosen in the constraints by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ppb_top.sdc"]

[[mode]]
name = "func_half"
sdc = ["constraints/ppb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppb_top.sdc"]

# clock domain crossings between clk and ring_clk, and the asynchronous resets
# The slice reset flops are cleared by rst_n itself and load the synchronized core reset, so they are
# listed ahead of the reset synchronizers.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["slice_rst_n"]
reason = "rst_n clears the four slice reset flops at once, as it sets the reset synchronizers; they are released by clk one cycle after the synchronized core reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_clamp2.g_group*.u_isolate", "u_clamp3.g_group*.u_isolate"]
reason = "rst_n sets the 18 isolation registers of the clamps at once, so the clamps of slices 2 and 3 close before clk runs; at the release their D is still the synchronized core reset, which holds for two more clk edges, so the set ends with no change of state"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous and reach only the reset synchronizers, which assert at once and release after two edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.slice_ctrl", "u_ring.u_counters.request", "u_ring.u_counters.acknowledge"]
reason = "slice controls into clk, and the counter snapshot's request and acknowledge, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_counters.snapshot"]
reason = "the clk snapshot of the counters and of the slice controls' clk copies holds still until its acknowledge has crossed to ring_clk, and the synchronized acknowledge enables the clock gate of the ring-side copies"

# scan flops and chains come from the flow's own script after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# memories inside the slice
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "ppb_slice"
lef = "build/ppb_slice/views/ppb_slice.lef"
gds = "build/ppb_slice/results/asap7/ppb_slice/base/6_final.gds"
lib = { slow = "build/ppb_slice/views/ppb_slice_slow.lib", typical = "build/ppb_slice/views/ppb_slice_typical.lib", fast = "build/ppb_slice/views/ppb_slice_fast.lib" }

# clocks and resets, driven like every other input
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_R"

# test, west: the ring chain on ring_clk, the rest on clk
[[timing.port]]
name = "scan_in[48]"
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[48]"
output_ns = [0.0, 4.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In functional modes the scan ports carry no data and keep the parser's budget beside them.
[[timing.port]]
name = "scan_*"
modes = ["func", "func_half"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# functional ports during shift keep their functional budgets
[[timing.port]]
name = "prs_*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "srq_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tmd_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
