# Repair at global route, in place of the flow's own, which has no bound on
# its setup passes. Hold is repaired in full, setup for a bounded number of
# moves, and the moved cells are legalized and their nets routed again.
log_cmd estimate_parasitics -global_routing
log_cmd global_route -start_incremental
repair_timing_helper -setup -max_iterations 40
repair_timing_helper -hold
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
