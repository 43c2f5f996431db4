set_wire_rc -clock -layer M5

# SRAM clocks
# Each SRAM joins the leaf net of the register tree nearest its clock pin.
# That net also drives the clock gates, so the SRAM is clocked about one
# gate and its branch ahead of the registers that write it, which gives its
# 50 ps input hold without a buffer on every write-data pin.
set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set gates 0
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$pin isOutputSignal]} {
      if {[string match BUF* [$master getName]]} {
        set driver [$pin getInst]
      }
    } elseif {[string match ICG* [$master getName]]} {
      incr gates
    }
  }
  if {$driver ne "" && $gates > 0} {
    lappend leaves [list $net $driver]
  }
}
if {![llength $leaves]} {
  error "clock tree: no leaf net drives a clock gate"
}

foreach name $::slice_sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::report [format "clock tree: %s clk on %s, %.1f um from its driver" \
    $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# setup and hold repair, then legalize the new buffers
repair_timing_helper
log_cmd detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
