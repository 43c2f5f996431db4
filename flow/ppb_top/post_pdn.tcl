# The switched domain's region only shapes the grid; left in place, it is an empty placement region
# that makes the global placer diverge.
set region [[ord::get_db_block] findRegion PD_SW]
if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
}

# VSS joints at the switched domain's edge
# pdngen keeps each domain's grid clear of the other domain's region, so the always-on and switched VSS
# grids end 1 um apart at the top of PD_SW and meet nowhere. Each VSS M9 strap there is joined to the
# strap in line with it on the other side, so that VSS is one grid.
set block [ord::get_db_block]
set vss [$block findNet VSS]
set straps {}
foreach swire [$vss getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set m9 [[ord::get_db_tech] findLayer M9]
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set joints [odb::dbSWire_create $vss ROUTED]
set joined 0
foreach lower $straps {
    lassign $lower x0 y0 x1 y1
    foreach upper $straps {
        lassign $upper u0 v0 u1 v1
        if {$u0 == $x0 && $u1 == $x1 && $v0 > $y1 && $v0 - $y1 <= $reach} {
            odb::dbSBox_create $joints $m9 $x0 [expr {$y1 - $reach}] $x1 [expr {$v0 + $reach}] STRIPE
            incr joined
        }
    }
}
if {$joined == 0} {
    error "post_pdn: no VSS M9 straps to join at the edge of PD_SW"
}
utl::report "post_pdn: $joined VSS M9 joints at the edge of PD_SW"

# ports off the grid's edge pads
source $::env(PROJECT_ROOT)/flow/ppb_top/pins_grid.tcl
pins_clear_of_grid

# clamps of slices 2 and 3 beside their pins
source $::env(PROJECT_ROOT)/flow/ppb_top/clamps.tcl
clamps_place
