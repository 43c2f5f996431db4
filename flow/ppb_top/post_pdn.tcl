# The switched domain's region only shapes the grid; left in place, it is an empty placement region
# that makes the global placer diverge.
set region [[ord::get_db_block] findRegion PD_SW]
if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
}

# ports off the grid's edge pads
source $::env(PROJECT_ROOT)/flow/ppb_top/pins_grid.tcl
pins_clear_of_grid
