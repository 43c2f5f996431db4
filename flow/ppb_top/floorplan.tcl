set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc snap {value pitch} {
    return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}

# outline
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]
set channel 10.0
set ring_strip 10.0
set keepout 35.0

# slice array
# Slices 0 and 1 are the north row and slices 2 and 3 the south row, so that VDD_SW is the south half.
set west_x [snap [expr {($die_width - 2 * $slice_width - $channel) / 2}] $site_width]
set east_x [snap [expr {$west_x + $slice_width + $channel}] $site_width]
set south_y [snap $ring_strip $row_height]
set north_y [snap [expr {$south_y + $slice_height + $channel}] $row_height]
set band_y [expr {$north_y + $slice_height}]
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
set slice_origin [dict create u_slice0 [list $west_x $north_y] u_slice1 [list $east_x $north_y] \
    u_slice2 [list $west_x $south_y] u_slice3 [list $east_x $south_y]]

proc place_macro {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

dict for {name origin} $slice_origin {
    place_macro [$block findInst $name] {*}$origin R0
}

# top SRAMs
# The SRAMs stand in the band's north tier in back-to-back pairs, pins facing out to the logic on either
# side: the head and tail tables under the VDD bump column at x = 75 um, the context banks under the VSS
# column at 125 um and the VDD column at 175 um. Each pair lies under that column's M9 straps.
set regfiles {}
set context_banks {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend regfiles $inst }
        fakeram7_256x32 { lappend context_banks $inst }
    }
}
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
set context_banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $context_banks]
if {[llength $regfiles] != 2 || [llength $context_banks] != 4} {
    error "floorplan: expected 2 fakeregfile_128x64 and 4 fakeram7_256x32, found [llength $regfiles] and [llength $context_banks]"
}
set sram_y [snap [expr {$band_y + 37.0}] $row_height]
set pair_gap 1.0
set pairs [list [list 75.0 $regfiles] [list 125.0 [lrange $context_banks 0 1]] [list 175.0 [lrange $context_banks 2 3]]]
foreach pair $pairs {
    lassign $pair center members
    lassign $members west east
    set width [um [[$west getMaster] getWidth]]
    place_macro $west [snap [expr {$center - $pair_gap / 2 - $width}] $site_width] $sram_y R0
    place_macro $east [snap [expr {$center + $pair_gap / 2}] $site_width] $sram_y MY
}

# rows
# Top cells stay on VDD: the band outside the keep-out and the channel between the rows. Rows elsewhere
# are removed, so that nothing can be placed there.
# Rows keep the macro row halo clear of the slices' north and south edges. Tapcell would otherwise cut
# them around the slices into stubs beside the die edge, whose rails reach no M7 strap (PDN-0179).
proc allowed_spans {y plan} {
    dict with plan {}
    set top [expr {$y + $row_height}]
    if {$y >= $band_y + $clearance - 1e-6} {
        if {$top > $keepout_y + 1e-6} {
            return [list [list 0 $keepout_x]]
        }
        return [list [list 0 $die_width]]
    }
    if {$y >= $south_y + $slice_height + $clearance - 1e-6 && $top <= $north_y - $clearance + 1e-6} {
        return [list [list 0 $die_width]]
    }
    # The column channel beside slices 0 and 1 carries routing only: the placer spilled ordering logic into
    # it, whose nets left it sideways over the slices, where no horizontal layer is free (2,162 against
    # 5,989 global-route overflows without its rows, top-place-6 trials).
    return {}
}

set clearance [expr {ceil($::env(MACRO_ROWS_HALO_Y) / $row_height - 1e-6) * $row_height}]
set plan [dict create clearance $clearance row_height $row_height die_width $die_width south_y $south_y north_y $north_y \
    slice_height $slice_height slice_width $slice_width west_x $west_x east_x $east_x band_y $band_y \
    keepout_x $keepout_x keepout_y $keepout_y]
set site [[lindex [$block getRows] 0] getSite]
set row_index 0
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set y [um [lindex $origin 1]]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach span [allowed_spans $y $plan] {
        lassign $span left right
        set first [expr {int(ceil($left / $site_width - 1e-6))}]
        set last [expr {int(floor($right / $site_width + 1e-6))}]
        if {$last - $first < 20} continue
        odb::dbRow_create $block "ROW_$row_index" $site [expr {round($first * $site_width * $dbu)}] \
            [expr {round($y * $dbu)}] $orient HORIZONTAL [expr {$last - $first}] [expr {round($site_width * $dbu)}]
        incr row_index
    }
}

# keep-out for the voltage and process monitor
set ko_box [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$ko_box
set tech [[ord::get_db] getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$ko_box
}

# pins
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} { lappend names [$term getName] }
        }
    }
    return [lsort -dictionary $names]
}

# The location is the pin's centre: on the die edge, half of the pin stood
# outside the die, and detailed route found no path to ring_clk (DRT-0255).
set clk_pin_height 0.8
set clk_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer M7 -location [list $clk_x [expr {$die_height - $clk_pin_height / 2}]] \
    -pin_size [list 0.064 $clk_pin_height]
place_pin -pin_name ring_clk -layer M7 -location [list [expr {$west_x + $slice_width + $channel / 2}] [expr {$clk_pin_height / 2}]] \
    -pin_size [list 0.064 $clk_pin_height]
source $::env(PROJECT_ROOT)/flow/ppb_top/pins_grid.tcl
pins_clock_on_track {clk ring_clk} M7 0.16 $clk_pin_height

set parser [ports prs_*]
set scan [ports scan_*]
set search [ports srq_* srs_* rst_n]
set dispatch [ports tmd_*]
set ring [ports ring_in_* ring_out_* ring_rst_n]

set band_mid [expr {$band_y + 19.0}]
set_io_pin_constraint -pin_names $parser -region "left:$band_mid-[expr {$die_height - 1.0}]"
set_io_pin_constraint -pin_names $scan -region "left:[expr {$band_y + 1.0}]-[expr {$band_mid - 0.5}]"
set_io_pin_constraint -pin_names $search -region "top:5-[expr {$keepout_x - 3.0}]"
set_io_pin_constraint -pin_names $dispatch -region "right:[expr {$band_y + 1.0}]-[expr {$keepout_y - 1.0}]"
set ring_center [expr {$west_x + $slice_width + $channel / 2}]
set_io_pin_constraint -pin_names $ring -region "bottom:[expr {$ring_center - 25.0}]-[expr {$ring_center + 25.0}]"
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# clamps
# The isolation AND gates on the outputs of slices 2 and 3 must be there; repair may size and buffer them.
# Their enable nets are kept from repair, because the UPF names each one as the isolation signal of its
# gates. A buffered copy would enable part of a group under another name (top-route-8 split every group).
set clamps 0
set enables {}
foreach name {u_slice2 u_slice3} {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {[string match AND2x* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
                incr clamps
                dict set enables [[$inst findITerm B] getNet] 1
            }
        }
    }
}
if {$clamps == 0} {
    error "floorplan: no clamp found on the outputs of u_slice2 and u_slice3"
}
foreach net [dict keys $enables] {
    set net_name [string map {\\ {}} [$net getName]]
    if {![regexp {^u_clamp[23]\.pass\[[0-9]+\]$} $net_name]} {
        error "floorplan: clamp enable net $net_name is not one that the UPF names"
    }
    $net setDoNotTouch 1
}
puts "floorplan: $clamps clamp cells, [dict size $enables] enable nets kept from repair"
