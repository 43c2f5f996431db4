set_wire_rc -clock -layer M5

# SRAM clocks
sram_clocks_join $::slice_sram_clocks

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold repair, then legalize the new buffers
repair_timing_helper
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
