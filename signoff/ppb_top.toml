include = ["signoff/ppb_top.common.toml"]

# The workload run opens with reset and about 1,024 idle cycles, so power is counted over its steady traffic
# alone, between the times that the testbench prints.
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
