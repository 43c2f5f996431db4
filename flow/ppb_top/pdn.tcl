set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# supplies
# u_slice2 and u_slice3 sit on VDD_SW, which the board switches; everything else is on VDD.
foreach name {VDD VDD_SW VSS} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
    }
}
# global_connect leaves a connected pin as it is, and the earlier stages had
# put every VDD pin on VDD, so slices 2 and 3 are taken off it first and the
# VDD rule leaves them out.
foreach name {u_slice2 u_slice3} {
    set pin [[$block findInst $name] findITerm VDD]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
}
add_global_connection -net VDD -inst_pattern {^(?!u_slice[23]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern {^u_slice[23]$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
foreach name {u_slice2 u_slice3} {
    if {[[[$block findInst $name] findITerm VDD] getNet] ne [$block findNet VDD_SW]} {
        error "pdn: $name VDD is not on VDD_SW"
    }
}

# The switched domain is the south row up to the channel between the rows.
set slice2 [$block findInst u_slice2]
set switched_top [expr {double([[$slice2 getBBox] yMax]) / $dbu}]
create_voltage_domain PD_SW -area [list 0 0 $die_width $switched_top]
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PD_SW -region PD_SW -power VDD_SW -ground VSS

# bump pattern
# Bumps stand at a 50 um pitch, columns alternating VSS and supply, so each rail's bumps are 100 um apart
# along a row. Each bump column carries three M9 straps under its 16 um pad, since the deck allows M9 no
# wider than 4 um. At spacings of 2 um and less pdngen keeps only some of the three. M8 straps are as wide as the router allows (2 um), a VDD and VSS pair every 8.1 um, so
# that M7 carries current no further than 4 um. The offset puts one pair in the channel between the slice
# rows, whose always-on clamps and repeaters take their supply from it.
set bump_pitch 50.0
set m9_width 3.2
set m9_spacing 3.0
set m8_width 2.0
set m8_spacing 2.05
set m8_pitch 8.1
set m8_offset 2.1
set vss_column [expr {$bump_pitch / 2}]
set supply_column [expr {$vss_column + $bump_pitch}]
# a strap's offset places its centre
proc column_straps {grid column nets width spacing pitch} {
    foreach shift {-1 0 1} {
        set offset [expr {$column + $shift * ($width + $spacing)}]
        add_pdn_stripe -grid $grid -layer M9 -width $width -pitch $pitch -offset $offset -nets $nets
    }
}

# M7 straps, a VDD and VSS pair every 12 um, cross every M6 strap of the slices below and leave about 2,100
# of a slice's M7 tracks to the south slices' buses. The offset puts one pair in the channel between slices
# 0 and 1, west of the clock ports on the channel's centre line.
set m7_pitch 12.0
set m7_offset 3.0

# always-on grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Rails join M7 directly: M5 and M6 straps cut by the slices leave channels that pdngen cannot repair.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
column_straps core $vss_column {VSS} $m9_width $m9_spacing [expr {2 * $bump_pitch}]
column_straps core $supply_column {VDD} $m9_width $m9_spacing [expr {2 * $bump_pitch}]
add_pdn_connect -grid core -layers {M1 M2}
# At the default pitch the stack's V6 cuts stood 34 nm apart, against the
# deck's 45 nm (18,781 V6.S.1-2-3 markers in signoff-top-1).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# switched grid over slices 2 and 3
define_pdn_grid -name switched -voltage_domains PD_SW -pins {M9}
add_pdn_stripe -grid switched -layer M7 -width 0.544 -spacing 0.5 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid switched -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
column_straps switched $vss_column {VSS} $m9_width $m9_spacing [expr {2 * $bump_pitch}]
column_straps switched $supply_column {VDD_SW} $m9_width $m9_spacing [expr {2 * $bump_pitch}]
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# slices
# The slices' own grids end at M6; the top's M7 straps land on their M6 pins.
define_pdn_grid -name slices_on -macro -instances {u_slice0 u_slice1} -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slices_on -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name slices_switched -macro -instances {u_slice2 u_slice3} -voltage_domains PD_SW -grid_over_pg_pins
add_pdn_connect -grid slices_switched -layers {M6 M7} -cut_pitch 0.078

# SRAMs
set sram_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fake* $master] && $master ni $sram_masters} { lappend sram_masters $master }
}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
# M7 straps over each SRAM carry its current up to the M8 straps, so that none of it runs along the
# band's 12 um M7 pitch (VDD dropped 11.29% at the tail table in signoff-top-2).
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.5 -pitch 2.7 -offset 0.6
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid srams -layers {M7 M8}
