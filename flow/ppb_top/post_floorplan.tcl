source $::env(SCAN_INSERT_TCL)

scan_swap_flops $::env(SCAN_ENABLE_PORT) [env_var_or_empty SCAN_EXCLUDE]

# SRAM pins on the routing grid
source $::env(PROJECT_ROOT)/flow/ppb_top/macro_tracks.tcl
macro_tracks_align fake*
# The slices' pins are all on M5: each slice moves across by less than one
# M5 pitch, so that they stand on the top's tracks (1,000 pins off the
# tracks, DRT-0419, in top-route-3).
macro_tracks_align ppb_slice x

# fanout bound for repair, carried by the flow's SDC to global route
# Nets of 60 to 120 loads left by placement repair read far slower with
# global-route parasitics than with placement's (a BUFx24 driving 79 loads
# on a worst path of the tags unit), so repair splits them at this bound.
if {$::env(TOP_MAX_FANOUT) > 0} {
  set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
}
