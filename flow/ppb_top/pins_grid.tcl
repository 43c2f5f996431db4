# Ports clear of the power grid
# The top's followpin rail on the die's north edge joins every M7 strap by a
# via stack whose M3 to M6 pads reach the edge. Ports placed there on M5 lay
# on those pads: 28 ports shorted to VDD in signoff-top-1. Each port that
# touches a grid shape on its own layer moves along its edge, one track at a
# time, to the nearest place that keeps a track's width from the grid and from
# the other ports.
proc pins_grid_shapes {block layer} {
  # ports stand on the die's edges: only shapes within 2 um of an edge count
  set near [expr {2 * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[$via getBottomLayer] ne $layer && [$via getTopLayer] ne $layer} {
            continue
          }
        } elseif {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMin] > [$die xMin] + $near && [$box xMax] < [$die xMax] - $near
            && [$box yMin] > [$die yMin] + $near && [$box yMax] < [$die yMax] - $near} {
          continue
        }
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc pins_overlap {box shapes margin} {
  lassign $box x0 y0 x1 y1
  foreach shape $shapes {
    lassign $shape a0 b0 a1 b1
    if {$a0 < $x1 + $margin && $a1 > $x0 - $margin && $b0 < $y1 + $margin && $b1 > $y0 - $margin} {
      return 1
    }
  }
  return 0
}

proc pins_clear_of_grid {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set moved 0
  set checked 0
  foreach layer_name {M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [pins_grid_shapes $block $layer]
    # every port shape on this layer, by port
    set pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            dict set pins [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    set track_grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set coords [expr {$vertical ? [$track_grid getGridX] : [$track_grid getGridY]}]
    set pitch [expr {[lindex $coords 1] - [lindex $coords 0]}]
    dict for {name box} $pins {
      incr checked
      if {![pins_overlap $box $grid $pitch]} {
        continue
      }
      set others {}
      dict for {other other_box} $pins {
        if {$other ne $name} {
          lappend others $other_box
        }
      }
      lassign $box x0 y0 x1 y1
      set found 0
      for {set step 1} {$step <= 400 && !$found} {incr step} {
        foreach sign {1 -1} {
          set d [expr {$sign * $step * $pitch}]
          if {$vertical} {
            set new [list [expr {$x0 + $d}] $y0 [expr {$x1 + $d}] $y1]
            if {[lindex $new 0] < [$die xMin] || [lindex $new 2] > [$die xMax]} { continue }
          } else {
            set new [list $x0 [expr {$y0 + $d}] $x1 [expr {$y1 + $d}]]
            if {[lindex $new 1] < [$die yMin] || [lindex $new 3] > [$die yMax]} { continue }
          }
          if {![pins_overlap $new $grid $pitch] && ![pins_overlap $new $others $pitch]} {
            set found 1
            break
          }
        }
      }
      if {!$found} {
        error "pins: no place clear of the grid for $name on $layer_name"
      }
      lassign $new n0 m0 n1 m1
      # place_pin reads the name as a pattern; its worker takes the port itself
      set width [expr {$n1 - $n0}]
      set height [expr {$m1 - $m0}]
      ppl::place_pin [$block findBTerm $name] $layer [expr {($n0 + $n1) / 2}] [expr {($m0 + $m1) / 2}] \
        $width $height 0 0
      # a port of odd size is centred to the nearest database unit
      set placed [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
      set placed_box [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
      foreach want $new got $placed_box {
        if {abs($want - $got) > 1} {
          error "pins: $name placed at $placed_box, not at $new"
        }
      }
      if {[pins_overlap $placed_box $grid $pitch]} {
        error "pins: $name placed at $placed_box, on the grid"
      }
      dict set pins $name $placed_box
      incr moved
    }
  }
  utl::report "pins: $moved of $checked port shapes moved clear of the power grid"
}

# Clock ports on a track
# M7 routes only on its tracks and only in widths from its width table. A
# clock port 64 nm wide and centred between two tracks held neither track's
# wire whole, and detailed route found no path to ring_clk (DRT-0255, twice).
# Each clock port is centred on the nearest track of its layer, 0.16 um wide
# (a width of the table, over three tracks), and stands inside the die.
proc pins_clock_on_track {names layer_name width height} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {[$layer getDirection] ne "VERTICAL"} {
    error "pins: clock ports are placed on a vertical layer, not $layer_name"
  }
  set xs [[$block findTrackGrid $layer] getGridX]
  set half_width [expr {round($width * $dbu) / 2}]
  set pin_height [expr {round($height * $dbu)}]
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      error "pins: no single pin for port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set track [lindex $xs 0]
    foreach x $xs {
      if {abs($x - $centre) < abs($track - $centre)} {
        set track $x
      }
    }
    # north or south edge, by the nearer one
    if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
      set y0 [$die yMin]
    } else {
      set y0 [expr {[$die yMax] - $pin_height}]
    }
    set x0 [expr {$track - $half_width}]
    set x1 [expr {$track + $half_width}]
    ppl::place_pin $bterm $layer $track [expr {$y0 + $pin_height / 2}] [expr {$x1 - $x0}] $pin_height 0 0
    set placed [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$placed xMin] != $x0 || [$placed xMax] != $x1 || [$placed yMin] != $y0
        || [$placed yMax] != $y0 + $pin_height || [[$placed getTechLayer] getName] ne $layer_name} {
      error "pins: $name placed at [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]"
    }
    utl::report [format "pins: %s on %s track x = %.3f um, %.3f x %.3f um" $name $layer_name \
      [expr {double($track) / $dbu}] [expr {double($x1 - $x0) / $dbu}] [expr {double($pin_height) / $dbu}]]
  }
}
