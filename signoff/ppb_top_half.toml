# func_half (VDD_SW off, slices 0 and 1 and the top at full rate on VDD): power and ir only; ppb_top.toml keeps func
include = ["signoff/ppb_top.common.toml"]

# the half run with VDD_SW off (cycles 2051 to 3089 at seed 1); the rest of the run has all four slices on
[power]
mode = "func_half"
workload = "test=half"
from_ns = 1865
to_ns = 2808
