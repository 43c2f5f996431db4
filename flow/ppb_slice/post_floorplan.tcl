source $::env(PROJECT_ROOT)/flow/ppb_slice/scan_swap.tcl

# fanout bound for repair
# A placement buffer driving 92 loads came out of routing 2 ps over the slew
# limit at FF (slice-route-4), so repair keeps every buffered net at or under
# this fanout. The bound goes into the flow's own SDC from here on, not into
# the slice's constraints.
set_max_fanout $::env(SLICE_MAX_FANOUT) [current_design]
