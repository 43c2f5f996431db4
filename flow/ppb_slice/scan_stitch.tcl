source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl

# The pins are placed in the floorplan, so the flow skips this placement.
# Chains are stitched by location, so place once without timing first.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  log_cmd global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT) \
  $::env(SCAN_MAX_LENGTH) [env_var_or_empty SCAN_AVOID_END]
