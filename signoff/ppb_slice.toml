include = "signoff/ppb_slice.limits.toml"
design = "designs/ppb_slice.json"

[files]
synth = "build/ppb_slice/results/asap7/ppb_slice/base/1_2_yosys.v"
odb = "build/ppb_slice/results/asap7/ppb_slice/base/6_final.odb"
gds = "build/ppb_slice/results/asap7/ppb_slice/base/6_final.gds"

# scan flops are swapped in and stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches eight chains by location after global placement; functional mode holds scan_en low"

[[mode]]
name = "func"
sdc = ["constraints/ppb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppb_slice.sdc"]

# The workload run opens with reset and about 1,024 idle cycles, so power is counted over its steady traffic
# alone, between the times that the testbench prints.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# slice port budgets, derived from the top floorplan
[[timing.port]]
name = "*"
input_ns = [0.02, 0.25]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "free_*"
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 4.5]
output_ns = [0.0, 4.5]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

# memories of the rest of the top, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x32"
model = ["sim/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]
