# Repair with global-route parasitics, in place on 5_1_grt.odb. Placement
# parasitics read the ordering unit's long wires about 200 ps short, so the
# repairs after the tree do not see its worst paths (top-place-12, -87.1 ps
# there and -260.8 ps at global route).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set block [ord::get_db_block]
if {[odb::dbBoolProperty_find $block grt_repaired] ne "NULL"} {
  error "global route repair: 5_1_grt.odb is already repaired"
}
file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_unrepaired.odb

proc grt_report {label} {
  estimate_parasitics -global_routing
  utl::report "global route repair: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout
}

set_dont_use $::env(DONT_USE_CELLS)
grt_report "before"

# slew, capacitance and fanout
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
grt_report "after repair_design"

# setup over the worst TNS_END_PERCENT of the failing endpoints
# repair_design buffers the long crossings for slew and costs them up to 80 ps
# (top-place-17). Buffer removal, sizing and pin swaps take most of it back
# and more, and stall after about 490 iterations (top-place-18).
if {$::env(TOP_GRT_SETUP_PASSES) > 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_passes $::env(TOP_GRT_SETUP_PASSES) -sequence $::env(TOP_GRT_SETUP_SEQUENCE) \
    -max_iterations $::env(TOP_GRT_SETUP_ITERATIONS) -verbose
  detailed_placement
  global_route -end_incremental
  grt_report "after setup repair"
}

# Hold, as after the tree: delay cells on scan inputs first, since the
# repair never buffers the last of them, then the repair with a buffer cap.
source $::env(PROJECT_ROOT)/flow/ppb_top/register_clocks.tcl
set ::scan_hold_parasitics -global_routing
set scan_hold_cells {{HB4xp67_ASAP7_75t_R 36} {HB1xp67_ASAP7_75t_R 12}}
global_route -start_incremental
scan_hold_buffers $scan_hold_cells $::env(HOLD_SLACK_MARGIN) 5 grt
if {[catch {repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -max_iterations 60 -max_buffer_percent $::env(TOP_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 3 "hold repair at global route stopped: $message"
}
detailed_placement
global_route -end_incremental
grt_report "after hold repair"

check_placement -verbose
odb::dbBoolProperty_create $block grt_repaired 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
