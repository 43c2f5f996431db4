source $::env(PROJECT_ROOT)/flow/ppb_top/clamps.tcl
clamps_release
