set_wire_rc -clock -layer M5

# SRAM clocks
sram_clocks_join $::top_sram_clocks

# The ideal latency that stood in for the tree before it was built is taken
# off, and the port budgets count from the mean arrival of the built tree, so
# the constraints are read again.
foreach pattern {ppb_slice fakeram* fakeregfile*} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
  if {[llength $cells]} {
    unset_clock_latency [get_pins -of_objects $cells -filter "is_clock"]
  }
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Only hold is repaired here. Setup repair over the clock-gate enables
# gained about 10 ps in ten minutes and did not stop at a bound on its moves,
# so setup is left to the ECO on the routed top.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
