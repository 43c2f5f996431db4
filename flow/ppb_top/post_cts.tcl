set_wire_rc -clock -layer M5
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# SRAM clocks, 60 ps ahead of the registers as the ideal latency before the tree had them
source $::env(PROJECT_ROOT)/flow/ppb_top/sram_clocks_early.tcl
sram_clocks_join_early $::top_sram_clocks 60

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

# slice clocks after the register tree
source $::env(PROJECT_ROOT)/flow/ppb_top/slice_clocks.tcl
slice_clocks_align $::env(SLICE_SLOW_LIB) {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} 10 4
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded

# Only hold is repaired here. Setup repair over the clock-gate enables
# gained about 10 ps in ten minutes and did not stop at a bound on its moves,
# so setup is left to the ECO on the routed top. With TOP_HOLD_REPAIR = 0 hold
# is left there too: after the tree of top-route-5, 4,169 endpoints missed
# hold by up to 110 ps, and repair placed about 20 buffers a minute.
if {![info exists ::env(TOP_HOLD_REPAIR)] || $::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
