# SRAM pins on the routing grid
# The SRAMs' M4 pins are 24 nm squares at a 48 nm pitch. Placed on the site
# grid, their centres sat 12 nm off the M4 tracks and off every M5 track, and
# detailed route found no way down to them (DRT-0419 on 1,001 pins, then
# DRT-0255). Each SRAM is moved by less than one track pitch so that the
# centre of its first signal pin lies on an M4 track and an M5 track.
proc macro_tracks_offset {block layer_name axis} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  if {[llength $coords] < 2} {
    error "macro tracks: no $axis tracks on $layer_name"
  }
  return [list [lindex $coords 0] [expr {[lindex $coords 1] - [lindex $coords 0]}]]
}

proc macro_tracks_align {pattern {axes {x y}}} {
  set block [ord::get_db_block]
  lassign [macro_tracks_offset $block M4 y] y_offset y_pitch
  lassign [macro_tracks_offset $block M5 x] x_offset x_pitch
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} {
      continue
    }
    set pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        set pin $iterm
        break
      }
    }
    if {$pin eq ""} {
      error "macro tracks: [$inst getName] has no signal pin"
    }
    set box [$pin getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {round(double($center_x - $x_offset) / $x_pitch) * $x_pitch + $x_offset - $center_x}]
    set dy [expr {round(double($center_y - $y_offset) / $y_pitch) * $y_pitch + $y_offset - $center_y}]
    if {"x" ni $axes} {
      set dx 0
    }
    if {"y" ni $axes} {
      set dy 0
    }
    if {$dx == 0 && $dy == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
    utl::report "macro tracks: [$inst getName] moved by $dx, $dy nm"
    incr moved
  }
  return $moved
}
