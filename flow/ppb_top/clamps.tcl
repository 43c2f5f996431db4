# Clamps of slices 2 and 3 in the row channel
# Each clamp stands in the channel between the slice rows, beside the slice
# output that it holds, so that no slice output drives the crossing over
# slices 0 and 1 (754 ps of slew at a slice 3 clamp input in signoff-top-2).
# The clamps are found from the netlist: the AND gates whose A input a slice
# 2 or 3 output drives. They are placed FIRM before global placement and
# released before the resizer, so that they can be sized and legalized.
proc clamps_find {block} {
  set clamps {}
  foreach name {u_slice2 u_slice3} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[string match AND2x* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "A"} {
          lappend clamps [list $inst [$iterm getBBox]]
        }
      }
    }
  }
  return $clamps
}

proc clamps_place {} {
  set block [ord::get_db_block]
  set clamps [clamps_find $block]
  if {![llength $clamps]} {
    error "clamps: no clamp found on the outputs of u_slice2 and u_slice3"
  }
  # the grid is rebuilt on placed databases too (ECO stage)
  set unplaced 0
  foreach entry $clamps {
    if {![[lindex $entry 0] isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced == 0} {
    utl::report "clamps: all [llength $clamps] clamps already placed, left as they are"
    return
  }

  # channel rows, nearest the south slices' pin edge first
  set channel_low [expr {max([[[$block findInst u_slice2] getBBox] yMax], [[[$block findInst u_slice3] getBBox] yMax])}]
  set channel_high [expr {min([[[$block findInst u_slice0] getBBox] yMin], [[[$block findInst u_slice1] getBBox] yMin])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_low && [$box yMax] <= $channel_high} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  if {![llength $rows]} {
    error "clamps: no row in the channel between the slice rows"
  }

  # sites taken by cells already placed (taps)
  set taken [dict create]
  foreach entry $rows {
    dict set taken [lindex $entry 0] {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach entry $rows {
      set y [lindex $entry 0]
      if {[$box yMin] <= $y && [$box yMax] > $y} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  set row_height [[lindex $rows 0 1] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set site [[[lindex $rows 0 1] getSite] getWidth]
  set clamps [lsort -real -index 0 [lmap entry $clamps {
    lassign $entry inst pin
    list [expr {([$pin xMin] + [$pin xMax]) / 2.0}] $inst
  }]]
  set placed 0
  foreach entry $clamps {
    lassign $entry target inst
    set width [[$inst getMaster] getWidth]
    set best {}
    foreach row_entry $rows {
      lassign $row_entry y row
      set origin [lindex [$row getOrigin] 0]
      set row_end [[$row getBBox] xMax]
      # a row further from the pins costs two rows' height of wire
      set penalty [expr {2 * ($y - $channel_low)}]
      if {[llength $best] && $penalty >= [lindex $best 0]} {
        break
      }
      set start [expr {$origin + round(($target - $width / 2.0 - $origin) / double($site)) * $site}]
      for {set step 0} {$step < 2000} {incr step} {
        set x [expr {$start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site}]
        if {$x < $origin || $x + $width > $row_end} {
          continue
        }
        set cost [expr {abs($x + $width / 2.0 - $target) + $penalty}]
        if {[llength $best] && $cost >= [lindex $best 0]} {
          break
        }
        set free 1
        foreach span [dict get $taken $y] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $x $y $row]
          break
        }
      }
    }
    if {![llength $best]} {
      error "clamps: no free site in the channel for [$inst getName]"
    }
    lassign $best cost x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr placed
  }
  utl::report "clamps: $placed clamps placed in the channel between the slice rows"
}

proc clamps_release {} {
  set released 0
  foreach entry [clamps_find [ord::get_db_block]] {
    set inst [lindex $entry 0]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  utl::report "clamps: $released clamps released for the resizer"
}
