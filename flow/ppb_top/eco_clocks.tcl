# Clock branches of the top, sourced by the tree ECO (flow/ppb_top/eco_tree.tcl) with
# placement parasitics before global route, and by the ECO stage on the routed top
# (flow/common/eco_route.tcl) with the extracted parasitics loaded.
#
# An SRAM not clocked ahead of the register mean gets a buffer of its own beside it, fed
# from the tree net that brings it ahead (sram_clocks_buffer_early in sram_clocks_early.tcl).
# A leaf net with a sink over eco_clock_slew_ps at SS is spread too far for its driver:
# it is split in two at the middle of its longer side, and the far half gets a buffer fed
# from the same net as the driver. Every new buffer carries the same clock as the net it
# is fed from.

set eco_clock_master BUFx12_ASAP7_75t_L
set eco_clock_slew_ps 55.0
# an SRAM clocked less than eco_sram_ahead_ps ahead of the register mean at SS
# is joined again, aiming at eco_sram_early_ps ahead
set eco_sram_ahead_ps 10.0
set eco_sram_early_ps 40.0
if {[env_var_exists_and_non_empty ECO_CLOCK_SLEW_PS]} {
  set eco_clock_slew_ps $::env(ECO_CLOCK_SLEW_PS)
}

proc eco_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# a buffer beside the sinks, fed from the driver's input net
proc eco_clock_branch {net sinks reason} {
  global eco_clock_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [eco_clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 3 "eco clocks: [$net getName] has no buffer driver, left as it is"
    return 0
  }
  set source [[[$driver getInst] findITerm A] getNet]

  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {round($sum_x / double([llength $sinks]))}]
  set y [expr {round($sum_y / double([llength $sinks]))}]

  set index [incr ::eco_clock_count]
  while {[$block findInst eco_clock_buffer_$index] ne "NULL" || [$block findNet eco_clock_net_$index] ne "NULL"} {
    set index [incr ::eco_clock_count]
  }
  set master [[ord::get_db] findMaster $eco_clock_master]
  set buffer [odb::dbInst_create $block $master eco_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block eco_clock_net_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $branch
  foreach sink $sinks {
    $sink disconnect
    $sink connect $branch
  }
  incr ::eco_clock_branches
  utl::report [format "eco clocks: %s, %d of %d sinks of %s onto eco_clock_buffer_%d at (%.1f, %.1f) from %s" \
    $reason [llength $sinks] [expr {[llength [eco_clock_sinks $net]] + [llength $sinks]}] [$net getName] \
    $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$source getName]]
  return 1
}

set ::eco_clock_count 0
set ::eco_clock_branches 0
set block [ord::get_db_block]

# leaf nets with a slow sink, found before any edit
set slow_nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $eco_clock_slew_ps} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    continue
  }
  set net [$iterm getNet]
  dict set slow_nets [$net getName] $net
}

# SRAMs not clocked ahead of the registers: their clock pins come off their
# nets, and each SRAM gets a buffer of its own fed early in the tree
# (sram_clocks_buffer_early). The nets that they leave are not split.
source $::env(PROJECT_ROOT)/flow/ppb_top/sram_clocks_early.tcl
set register_mean [sram_clocks_register_mean]
set late_srams {}
foreach inst [$block getInsts] {
  if {![regexp {^(fakeram|fakeregfile)} [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  set late 0
  foreach pin_name {clk rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [list [$inst getName] $pin_name]
    set arrival [sram_clocks_arrival [sta::find_pin "[$inst getName]/$pin_name"]]
    if {$arrival eq "" || $arrival > $register_mean - $eco_sram_ahead_ps} {
      set late 1
    }
    utl::report [format "eco clocks: %s %s at %s ps on %s, register mean %.1f ps" [$inst getName] $pin_name \
      $arrival [[$iterm getNet] getName] $register_mean]
  }
  if {$late} {
    foreach pin $pins {
      set iterm [$inst findITerm [lindex $pin 1]]
      dict unset slow_nets [[$iterm getNet] getName]
      $iterm disconnect
      lappend late_srams $pin
    }
  }
}
if {[llength $late_srams]} {
  sram_clocks_buffer_early $late_srams $eco_sram_early_ps $eco_clock_master 0.25 40.0
}

# long leaves: the half away from the driver
dict for {name net} $slow_nets {
  set driver [eco_clock_driver $net]
  set sinks [eco_clock_sinks $net]
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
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
  set driver_side [expr {([lindex [list $driver_x $driver_y] $axis] < $middle) ? "low" : "high"}]
  set far {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set side [expr {([lindex [list $x $y] $axis] < $middle) ? "low" : "high"}]
    if {$side ne $driver_side} {
      lappend far $sink
    }
  }
  if {[llength $far] == 0 || [llength $far] == [llength $sinks]} {
    continue
  }
  eco_clock_branch $net $far "long leaf"
}
utl::report "eco clocks: $::eco_clock_branches leaf buffers added"
