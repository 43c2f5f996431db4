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

  # tree nets and the arrival at their drivers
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
      if {![string match BUF* [[$inst getMaster] getName]]} {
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
