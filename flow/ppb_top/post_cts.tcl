set_wire_rc -clock -layer M5
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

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

# slice clocks on branches of their own from the clock port, the top's tree
# later where a slice is late, then delay buffers where a slice is early
source $::env(PROJECT_ROOT)/flow/ppb_top/slice_clocks.tcl
slice_clocks_branches BUFx12f_ASAP7_75t_L

# clock gates from their own tree onto the registers' tree, one gate's delay
# (78 ps on average at SS in ring2, from a gate's clock pin to its registers)
# ahead of the registers without a gate, so that the gated registers come in
# step with them; at most two gates a net
if {![info exists ::env(TOP_CLOCK_GATES_JOIN)] || $::env(TOP_CLOCK_GATES_JOIN)} {
  source $::env(PROJECT_ROOT)/flow/ppb_top/clock_gates.tcl
  clock_gates_join 75 2
}
slice_clocks_root_delay $::env(SLICE_SLOW_LIB) BUFx12f_ASAP7_75t_L 10 6
slice_clocks_align $::env(SLICE_SLOW_LIB) {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R} 15 4

# SRAM clocks, 60 ps ahead of the registers as the ideal latency before the tree had them
source $::env(PROJECT_ROOT)/flow/ppb_top/sram_clocks_early.tcl
sram_clocks_join_early $::top_sram_clocks 60

# port registers at the register mean, scan-input hold buffers (register_clocks.tcl)
source $::env(PROJECT_ROOT)/flow/ppb_top/register_clocks.tcl
if {$::env(TOP_PORT_CLOCKS)} {
  port_clocks_align {{BUFx2_ASAP7_75t_R 20}} 15 6
}
source $::env(PROJECT_ROOT)/flow/ppb_top/reset_tree.tcl
reset_tree_rebuffer
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded

# Setup repair after the tree, now that the clock gates stand beside their
# registers, over the worst TNS_END_PERCENT of the failing endpoints (on the
# old tree, with the gates on the upper tree, it gained about 10 ps in ten
# minutes). Hold repair follows; with TOP_HOLD_REPAIR = 0 it is left to the
# ECO on the routed top (after the old tree of top-route-5, 4,169 endpoints
# missed hold by up to 110 ps and repair placed about 20 buffers a minute).
if {![info exists ::env(TOP_SETUP_REPAIR)] || $::env(TOP_SETUP_REPAIR)} {
  repair_timing_helper -setup
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
# Hold repair through the helper (which also passes -repair_tns 5) stalled on
# this tree: from the 3,000th buffer on it added one an iteration at a flat
# -35.2 ps and TNS of -2,803 ps (ring6). Called as below on the same tree it
# stood at -12.0 ps with 1,051 buffers after 980 iterations (ring3b). The
# buffer cap ends a repair that stalls all the same, with an error (RSZ-0060)
# that must not end the stage.
if {![info exists ::env(TOP_HOLD_REPAIR)] || $::env(TOP_HOLD_REPAIR)} {
  set scan_hold_cells {{HB4xp67_ASAP7_75t_R 36} {HB1xp67_ASAP7_75t_R 12}}
  scan_hold_buffers $scan_hold_cells $::env(HOLD_SLACK_MARGIN) 5 pre
  if {[catch {repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
      -max_iterations 60 -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]} {
    utl::warn FLW 2 "hold repair stopped: $message"
  }
  scan_hold_buffers $scan_hold_cells 0 5 post
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
global_connect
