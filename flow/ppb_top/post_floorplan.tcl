source $::env(SCAN_INSERT_TCL)

scan_swap_flops $::env(SCAN_ENABLE_PORT) [env_var_or_empty SCAN_EXCLUDE]

# SRAM pins on the routing grid
source $::env(PROJECT_ROOT)/flow/ppb_top/macro_tracks.tcl
macro_tracks_align fake*
# The slices' pins are all on M5: each slice moves across by less than one
# M5 pitch, so that they stand on the top's tracks (1,000 pins off the
# tracks, DRT-0419, in top-route-3).
macro_tracks_align ppb_slice x
