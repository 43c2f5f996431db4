# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off for the build
# and hung on the register tree afterwards. Hardened partitions stay on the
# tree, which balances them by their own insertion delay.
proc sram_clocks_hold {pattern} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} {
      continue
    }
    foreach pin_name {clk rclk wclk} {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
      }
      lappend held [list [$inst getName] $pin_name]
      $pin disconnect
    }
  }
  utl::report "clock tree: [llength $held] SRAM clock pins held off the tree"
  return $held
}

# Each SRAM joins the leaf net of the register tree nearest its clock pin.
# That net also drives clock gates, so the SRAM is clocked about one gate
# and its branch ahead of the registers that write it, which gives its
# 50 ps input hold without a buffer on every write-data pin.
proc sram_clocks_join {held} {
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

  foreach entry $held {
    lassign $entry name pin_name
    set pin [[$block findInst $name] findITerm $pin_name]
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
    utl::report [format "clock tree: %s %s on %s, %.1f um from its driver" \
      $name $pin_name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
