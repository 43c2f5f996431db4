# Hold repair at global route, in place of the flow's own repair, whose setup
# passes have no bound on this design. The moved cells are legalized and
# their nets routed again.
log_cmd estimate_parasitics -global_routing
log_cmd global_route -start_incremental
repair_timing_helper -hold
log_cmd detailed_placement
log_cmd global_route -end_incremental
log_cmd estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
