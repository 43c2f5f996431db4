# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
