include = "signoff/ppb_top.limits.toml"
design = "designs/ppb_top.json"

[files]
synth = "build/ppb_top/results/asap7/ppb_top/base/1_2_yosys.v"
odb = "build/ppb_top/results/asap7/ppb_top/base/6_final.odb"
gds = "build/ppb_top/results/asap7/ppb_top/base/6_final.gds"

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
lib = { slow = "build/ppb_slice/views/ppb_slice_slow.lib", fast = "build/ppb_slice/views/ppb_slice_fast.lib" }
