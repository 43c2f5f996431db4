source $::env(SCAN_INSERT_TCL)

scan_swap_flops $::env(SCAN_ENABLE_PORT) [env_var_or_empty SCAN_EXCLUDE]
