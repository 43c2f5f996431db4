# The four header banks stand in two columns at the south corners, the west
# column mirrored so that both columns face the logic spine between them.
# The action store stands on the east edge above the banks, its pins facing
# the rewrite engine in the north half. A soft blockage along each pin edge
# keeps global placement out of a band that the hold buffers of the SRAM
# inputs will need beside the pins, about five buffers an input.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $dbu}]
set right [expr {double([$core xMax]) / $dbu}]
set bottom [expr {double([$core yMin]) / $dbu}]

set banks {}
set stores {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend banks [$inst getName] }
    fakeram_256x64 { lappend stores [$inst getName] }
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4 || [llength $stores] != 1} {
  error "macros: expected four header banks and one action store, found $banks and $stores"
}

set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set store_master [[ord::get_db] findMaster fakeram_256x64]
set store_width [expr {double([$store_master getWidth]) / $dbu}]

# banks 0 and 2 west, 1 and 3 east, lower row first
# The lowest output pin of a bank lies 0.05 um above its bottom edge, so an
# abutted macro below it left M4 spacing markers at that pin that detailed
# routing could not clear. Stacked macros stand four rows apart.
set gap 1.08
foreach bank $banks index {0 1 2 3} {
  set y [expr {$bottom + ($index / 2) * ($bank_height + $gap)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $bank -location [list $left $y] -orientation MY
  } else {
    place_macro -macro_name $bank -location [list [expr {$right - $bank_width}] $y] -orientation R0
  }
}
set store_bottom [expr {$bottom + 2 * ($bank_height + $gap)}]
place_macro -macro_name [lindex $stores 0] -location [list [expr {$right - $store_width}] $store_bottom] -orientation R0

# hold-buffer room along the pin edges
set halo 2.0
set band 4.0
set spine_west [expr {$left + $bank_width + $halo}]
set spine_east [expr {$right - $bank_width - $halo}]
set store_west [expr {$right - $store_width - $halo}]
set bank_top [expr {$bottom + 2 * $bank_height + $gap}]
set store_top [expr {$store_bottom + [$store_master getHeight] / double($dbu)}]
foreach area [list \
  [list $spine_west $bottom [expr {$spine_west + $band}] $bank_top] \
  [list [expr {$spine_east - $band}] $bottom $spine_east $bank_top] \
  [list [expr {$store_west - $band}] $store_bottom $store_west $store_top]] {
  lassign $area x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
