# SRAM clocks ahead of the registers
# Each top SRAM joins the tree net whose driver is clocked closest to the
# register mean less the SRAM's early amount, weighed against the stub's
# length. The nearest leaf net, which the slice uses, was a delay-balanced
# leaf at the top: the context SRAMs came out up to 24 ps after the register
# mean, and hold repair strung 9,251 buffers, most on their write data.
proc sram_clocks_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  return $late
}

# 1 where a clock net reaches the clock port through buffers alone. A net
# below a clock gate pulses only while the gate is enabled: the tail table
# joined one (clknet_0_u_order.u_flows.g_head[66].u_gate.gated_clk in clk1),
# and the final netlist failed every bench run (signoff-top-5).
proc sram_clocks_ungated {net} {
  upvar #0 ::sram_clocks_ungated_nets known
  set path {}
  set result ""
  while {$result eq ""} {
    set name [$net getName]
    if {[info exists known($name)]} {
      set result $known($name)
      break
    }
    lappend path $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set result [expr {[llength [$net getBTerms]] > 0}]
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      set result 0
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      set result 0
      break
    }
  }
  foreach name $path {
    set known($name) $result
  }
  return $result
}

proc sram_clocks_join_early {held early_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  # register mean on clk, clock gates, SRAMs and slices aside
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [regexp {^(ppb_slice|fakeram|fakeregfile)} $master]} {
      continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set arrival [sram_clocks_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock tree: no register clock arrival on clk"
  }
  set target [expr {$total / $count - $early_ps}]
  utl::report [format "clock tree: register mean %.1f ps over %d registers, SRAM target %.1f ps" \
    [expr {$total / $count}] $count $target]

  # ungated tree nets and the arrival at their drivers
  array unset ::sram_clocks_ungated_nets
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || ![sram_clocks_ungated $net]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set arrival [sram_clocks_arrival $pin]
      if {$arrival eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend candidates [list $net $arrival $x $y]
    }
  }
  if {![llength $candidates]} {
    error "clock tree: no buffered clock net with an arrival"
  }

  # a micron of stub counts as 0.5 ps
  foreach entry $held {
    lassign $entry name pin_name
    set pin [[$block findInst $name] findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach candidate $candidates {
      lassign $candidate net arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance]
      }
    }
    lassign $best cost net arrival distance
    $pin connect $net
    utl::report [format "clock tree: %s %s on %s, driver at %.1f ps (target %.1f), %.1f um away" \
      $name $pin_name [$net getName] $arrival $target $distance]
  }
}

# SRAM clock pins that a tree database left on a net below a clock gate
proc sram_clocks_gated {} {
  array unset ::sram_clocks_ungated_nets
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![regexp {^(fakeram|fakeregfile)} [$master getName]]} {
      continue
    }
    foreach pin_name {clk rclk wclk} {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [sram_clocks_ungated [$pin getNet]]} {
        continue
      }
      utl::report "clock tree: [$inst getName] $pin_name is on [[$pin getNet] getName], below a clock gate"
      lappend found [list [$inst getName] $pin_name]
    }
  }
  return $found
}

proc sram_clocks_rejoin {held early_ps} {
  set block [ord::get_db_block]
  foreach entry $held {
    lassign $entry name pin_name
    [[$block findInst $name] findITerm $pin_name] disconnect
  }
  sram_clocks_join_early $held $early_ps
}

# Mean clock arrival of the registers on clk, clock gates, SRAMs and slices
# aside, with the parasitics that the session holds.
proc sram_clocks_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [regexp {^(ppb_slice|fakeram|fakeregfile)} $master]} {
      continue
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set arrival [sram_clocks_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock tree: no register clock arrival on clk"
  }
  return [expr {$total / $count}]
}

# 1 where a slice's clock pin lies below a clock net through buffers alone
proc sram_clocks_feeds_slice {net} {
  upvar #0 ::sram_clocks_slice_nets known
  set name [$net getName]
  if {[info exists known($name)]} {
    return $known($name)
  }
  set known($name) 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ppb_slice* $master]} {
      set known($name) 1
      break
    }
    if {[string match BUF* $master]} {
      set below [[[$iterm getInst] findITerm Y] getNet]
      if {$below ne "NULL" && [sram_clocks_feeds_slice $below]} {
        set known($name) 1
        break
      }
    }
  }
  return $known($name)
}

# Each SRAM's clock pins get a buffer of their own beside the macro. Its
# input joins the ungated tree net whose driver's arrival, with the buffer's
# delay (read with the SRAM's pins as its load) and ps_per_um of stub, comes
# nearest the register mean less early_ps;
# a net whose driver's slew is over max_slew_ps, or with a slice below it, is
# not taken. An SRAM clock pin loads 25 fF, so the pins joined straight onto a
# tree net slow every sink below it: four on one net made its slew 148 ps at
# SS (signoff-top-9). held lists {instance pin} pairs, already disconnected.
proc sram_clocks_buffer_early {held early_ps master ps_per_um max_slew_ps} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [sram_clocks_register_mean]
  set target [expr {$mean - $early_ps}]
  utl::report [format "clock tree: register mean %.1f ps, SRAM target %.1f ps" $mean $target]

  array unset ::sram_clocks_ungated_nets
  array unset ::sram_clocks_slice_nets
  set sources {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      lassign [$iterm getAvgXY] found x y
      lappend points $x $y
    }
    if {$driver eq "" || [sram_clocks_feeds_slice $net]} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || ![sram_clocks_ungated $net]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set arrival [sram_clocks_arrival $pin]
    set slew [get_property $pin slew_max]
    if {$arrival eq "" || ![string is double -strict $slew] || $slew > $max_slew_ps} {
      continue
    }
    lappend sources [list $net $arrival $slew $points]
  }
  if {![llength $sources]} {
    error "clock tree: no buffered clock net with an arrival"
  }

  # pins of each SRAM, in the order held
  set instances {}
  foreach entry $held {
    lassign $entry name pin_name
    dict lappend instances $name $pin_name
  }
  set cell [[ord::get_db] findMaster $master]
  dict for {name pin_names} $instances {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    foreach pin_name $pin_names {
      lassign [[$inst findITerm $pin_name] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / double([llength $pin_names]))}]
    set y [expr {round($sum_y / double([llength $pin_names]))}]
    # outside the macro, 2 um from the side nearest the pins
    set box [$inst getBBox]
    set pad [expr {2 * $dbu}]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set sides [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $pad - [$cell getWidth]}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $pad}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $pad - [$cell getHeight]}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $pad}]]]
      lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
    }

    set index [incr ::sram_clocks_buffer_count]
    while {[$block findInst sram_clock_buffer_$index] ne "NULL" || [$block findNet sram_clock_net_$index] ne "NULL"} {
      set index [incr ::sram_clocks_buffer_count]
    }
    set buffer [odb::dbInst_create $block $cell sram_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block sram_clock_net_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $branch
    }

    # stub length to each source net
    set reaches {}
    foreach source $sources {
      lassign $source net arrival slew points
      set distance ""
      foreach {px py} $points {
        set d [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      lappend reaches [concat $source $distance]
    }
    # the buffer's own delay with the SRAM's pins, read on the nearest source
    set nearest [lindex [lsort -real -index 4 $reaches] 0]
    [$buffer findITerm A] connect [lindex $nearest 0]
    set buffer_in [sram_clocks_arrival [sta::find_pin sram_clock_buffer_$index/A]]
    set buffer_out [sram_clocks_arrival [sta::find_pin sram_clock_buffer_$index/Y]]
    set buffer_ps [expr {$buffer_out - $buffer_in}]
    [$buffer findITerm A] disconnect

    set best ""
    foreach reach $reaches {
      lassign $reach net arrival slew points distance
      set estimate [expr {$arrival + $buffer_ps + $ps_per_um * $distance}]
      set cost [expr {abs($estimate - $target) + $ps_per_um * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $slew $distance $estimate]
      }
    }
    lassign $best cost net arrival slew distance estimate
    [$buffer findITerm A] connect $net
    utl::report [format "clock tree: %s %s on sram_clock_buffer_%d at (%.1f, %.1f) from %s, driver at %.1f ps (slew %.1f), %.1f um away, buffer %.1f ps, estimate %.1f ps (target %.1f)" \
      $name [join $pin_names /] $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [$net getName] $arrival $slew $distance $buffer_ps $estimate $target]
  }
}
