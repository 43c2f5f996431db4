# Core reset tree
# The core reset synchronizer clears every unit synchronously. Placement
# buffered its net as chains of stages with 40 to 80 loads each, about 600 ps
# deep, and after the tree the flow-count clock-gate enables missed setup by
# 104.1 ps through it (r11). The tree is built again once, timing-driven from
# the driver, with placement parasitics: built with global-route parasitics
# its net kept its old routes (1,262 fF on the synchronizer).
proc reset_tree_rebuffer {} {
  set block [ord::get_db_block]
  if {[odb::dbBoolProperty_find $block reset_tree_rebuilt] ne "NULL"} {
    utl::report "reset tree: already rebuilt"
    return
  }
  set flop [get_cells -filter "ref_name =~ DFF*" {u_core_reset_sync.stage[1]*}]
  set pins [get_pins -of_objects $flop -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "reset tree: found [llength $pins] core reset synchronizer outputs"
  }
  set_dont_use $::env(DONT_USE_CELLS)
  estimate_parasitics -placement
  report_worst_slack -max
  rsz::fully_rebuffer $pins
  estimate_parasitics -placement
  report_worst_slack -max
  utl::report "reset tree: rebuilt from [get_full_name $pins]"
  odb::dbBoolProperty_create $block reset_tree_rebuilt 1
}
