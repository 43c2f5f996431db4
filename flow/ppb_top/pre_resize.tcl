source $::env(PROJECT_ROOT)/flow/ppb_top/clamps.tcl
clamps_release

# clock gates beside their registers: each gate copied for every group of at
# most 24 nearby registers, before the resizer buffers the enables
source $::env(PROJECT_ROOT)/flow/ppb_top/clock_gates.tcl
clock_gates_split 24

# The ring station's region has served global placement. Detailed placement
# stops on a region in this floorplan's split rows (DPL-0400 in its
# improvement step, a range error in its check), whether or not the region's
# edges lie on the row and site grid (trial ring2), so the region is taken off
# and legalization keeps the cells where global placement put them.
set ring_group [[ord::get_db_block] findGroup ring_station]
set ring_region [[ord::get_db_block] findRegion ring_station]
if {$ring_group eq "NULL" || $ring_region eq "NULL"} {
  error "placement: no ring station region"
}
odb::dbGroup_destroy $ring_group
odb::dbRegion_destroy $ring_region
