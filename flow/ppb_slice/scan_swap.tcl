source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl

scan_swap_flops $::env(SCAN_ENABLE_PORT) [env_var_or_empty SCAN_EXCLUDE]
