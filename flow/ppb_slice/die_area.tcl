# The slice is square and its core is sized for SLICE_UTILIZATION with the
# scan flops already in, so the placed slice lands near the plan.
source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [scan_swap_plan [env_var_or_empty SCAN_EXCLUDE]] swaps scan_area

set design_area [expr {$cell_area + $scan_area + $macro_area}]
set core_side [expr {sqrt($design_area / ($::env(SLICE_UTILIZATION) / 100.0))}]

# core on a 0.54 um grid (two rows, ten sites), inside a 1.08 um margin
set grid 0.54
set margin 1.08
set core_side [expr {ceil($core_side / $grid) * $grid}]
set die_side [expr {$core_side + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
utl::report [format "slice: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.2f um, die %.2f um" \
  $cell_area $scan_area $macro_area $core_side $die_side]
