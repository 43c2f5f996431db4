source $::env(SCAN_INSERT_TCL)

# Every pin is placed in the floorplan, so the flow skips this placement.
# Chains are stitched by location, so place once without timing first.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    log_cmd global_placement -skip_io -density [place_density_with_lb_addon] -init_density_penalty 1e-5 \
        -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

scan_stitch_chains $::env(SCAN_CHAINS) $::env(SCAN_IN_PORT) $::env(SCAN_OUT_PORT) \
    $::env(SCAN_MAX_LENGTH) [env_var_or_empty SCAN_AVOID_END]

# ring station above the column channel
# Unfenced, the placer put the ring station's cells into the row channel beside the ring pins' route, where
# global route then overflowed (top-place-7). For global placement the cells get an inclusive region (other cells
# may stand in it too) between 8 and 34 um up the band, 100 um wide over the column channel and below the SRAMs,
# with its edges on the row and site grid. From the band's edge, the station packed 1,000 cells over slice 1's
# western pins, where top-route-9 kept 3,600 of its 8,269 router markers. It is made here, after the scan flops
# are swapped, since the floorplan step replaces cells after the floorplan script (12 of 992 stayed in a group
# made there, trial ring2), and an empty region stops the first placement (GPL-0304). The resizer's hook takes it
# off again (pre_resize.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set band_y [expr {[[[$block findInst u_slice0] getBBox] yMax] / double($dbu)}]
set band_row 1e9
foreach row [$block getRows] {
    set row_y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
    if {$row_y >= $band_y - 1e-6 && $row_y < $band_row} {
        set band_row $row_y
    }
}
set ring_first_row [expr {$band_row + 30 * $row_height}]
set ring_region [odb::dbRegion_create $block ring_station]
odb::dbBox_create $ring_region [expr {round(floor(100.0 / $site_width + 1e-6) * $site_width * $dbu)}] \
    [expr {round($ring_first_row * $dbu)}] [expr {round(floor(200.0 / $site_width + 1e-6) * $site_width * $dbu)}] \
    [expr {round(($ring_first_row + 98 * $row_height) * $dbu)}]
set ring_group [odb::dbGroup_create $ring_region ring_station]
set ring_cells 0
foreach inst [$block getInsts] {
    if {[string match u_ring.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
        $ring_group addInst $inst
        incr ring_cells
    }
}
if {$ring_cells == 0} {
    error "placement: no cell of the ring station found"
}
utl::report "placement: $ring_cells cells of the ring station in its region above the column channel"
