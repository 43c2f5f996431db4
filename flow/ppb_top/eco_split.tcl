# Net splits of the routed top, sourced by the ECO stage (flow/common/eco_route.tcl,
# make top-eco-split) with the extracted parasitics loaded.
#
# A signal net with at least eco_split_min_fanout sinks and at least eco_split_min_pins
# sinks over the slew limit at either corner is spread too far for one driver, however
# strong: its wire alone makes the slew. It is split in two at the middle of its longer
# side, and the half away from the driver gets a buffer of its own beside it. When the
# driver is a buffer, the new one is fed from the driver's own input, so that the far
# half gains no stage; otherwise it is fed from the net itself.

set eco_split_master BUFx12f_ASAP7_75t_SL
set eco_split_min_fanout 8
set eco_split_min_pins 4

proc eco_split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_split_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sinks over the slew limit, by net
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set over [dict create]
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    if {[regexp {VIOLATED} $line]} {
      error "eco split: slew report line not read: $line"
    }
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  dict set over [$net getName] $name 1
}

set eco_split_count 0
set eco_split_index 0
dict for {name pins} $over {
  set net [$block findNet $name]
  if {[llength [dict keys $pins]] < $eco_split_min_pins || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [eco_split_driver $net]
  set sinks [eco_split_sinks $net]
  if {$driver eq "" || [llength $sinks] < $eco_split_min_fanout || [llength [$net getBTerms]]
      || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  # the half of the sinks beyond the middle of the longer side, away from the driver
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [expr {$axis == 0 ? $xs : $ys}]
  set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_side [expr {[lindex [list $driver_x $driver_y] $axis] < $middle ? "low" : "high"}]
  set far {}
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if {([lindex [list $x $y] $axis] < $middle ? "low" : "high") ne $driver_side} {
      lappend far $sink
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $sinks]} {
    continue
  }

  set driver_inst [$driver getInst]
  set source $net
  if {[string match BUF* [[$driver_inst getMaster] getName]]} {
    set source [[$driver_inst findITerm A] getNet]
  }
  set index [incr eco_split_index]
  while {[$block findInst eco_split_buffer_$index] ne "NULL" || [$block findNet eco_split_net_$index] ne "NULL"} {
    set index [incr eco_split_index]
  }
  incr eco_split_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_split_master] eco_split_buffer_$index]
  set x [expr {round($sum_x / double([llength $far]))}]
  set y [expr {round($sum_y / double([llength $far]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block eco_split_net_$index]
  $branch setSigType SIGNAL
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  foreach sink $far {
    $sink disconnect
    $sink connect $branch
  }
  utl::report [format "eco split: %d of %d sinks of %s (%d over the slew limit) onto eco_split_buffer_%d at (%.1f, %.1f) from %s" \
    [llength $far] [llength $sinks] $name [llength [dict keys $pins]] $index \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$source getName]]
}
utl::report "eco split: $eco_split_count nets split"
