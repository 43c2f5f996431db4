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
