source $::env(SCAN_INSERT_TCL)

scan_swap_flops $::env(SCAN_ENABLE_PORT) [env_var_or_empty SCAN_EXCLUDE]

# SRAM pins on the routing grid
source $::env(PROJECT_ROOT)/flow/ppb_top/macro_tracks.tcl
macro_tracks_align fake*
