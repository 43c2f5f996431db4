# setup repair at placement, at both corners with the slow one binding
log_cmd estimate_parasitics -placement
repair_timing_helper -setup
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_tns

# buffers added by the resizer get their supplies here, ahead of the early sign-off and the floorplan check
global_connect
