# The slice grid ends on M6, whose straps are the slice's supply pins. The
# top drops onto them from its M7 straps.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
set pitch $::env(SLICE_STRAP_PITCH)
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.300
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset [expr {0.300 + $pitch / 2}]
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAM supply pins are M4 straps, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# The followpins reach M5 only by a via stack of two or three cuts at each
# strap, so the straps stand in pairs every half pitch. With pairs every
# 5.4 um, two clock buffers side by side, or an SRAM, took most of the
# slice's drop. The midway pairs stop eight rows below the north edge, where
# the pins stand on the free M5 tracks between the whole-pitch pairs and run
# straight down to their buffers. pdngen cuts them at an M5 obstruction over
# each, which pdn_band.tcl removes after the grid is built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [[ord::get_db_tech] findLayer M5]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_bottom [expr {[$core yMax] - 8 * $row_height}]
set pair_left [expr {round(($pitch / 2 + 0.300 - 0.120) * $dbu)}]
set pair_right [expr {round(($pitch / 2 + 0.300 + 0.312) * $dbu)}]
for {set x [$core xMin]} {$x + $pair_left < [$core xMax]} {incr x [expr {round($pitch * $dbu)}]} {
  odb::dbObstruction_create $block $m5 [expr {$x + $pair_left}] $band_bottom \
    [expr {min($x + $pair_right, [$core xMax])}] [$core yMax]
}
