# SDFH has only QN, so every chain inverts between flops

proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# flops that get a scan twin and the extra area that the swap costs
proc scan_swap_plan {exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swaps {}
  set extra_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin_name [$master getName]]
    if {$twin eq "" || [scan_name_matches [$inst getName] $exclude]} {
      continue
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "scan: master $twin is not loaded"
    }
    lappend swaps [list $inst $twin_master]
    set extra_area [expr {$extra_area + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list $swaps [expr {$extra_area / $dbu / $dbu}]]
}

proc scan_swap_flops {scan_enable exclude} {
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $scan_enable]
  lassign [scan_swap_plan $exclude] swaps extra_area

  foreach swap $swaps {
    lassign $swap inst twin_master
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $twin_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
  }

  # every other flop must be left out on purpose
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![scan_is_flop $master] || [string match SDF* [$master getName]]} {
      continue
    }
    if {[scan_name_matches [$inst getName] $exclude]} {
      continue
    }
    dict incr unscanned [$master getName]
  }
  utl::report "scan: [llength $swaps] flops swapped, [format %.1f $extra_area] um2 added"
  if {[dict size $unscanned]} {
    error "scan: flops without a scan twin: $unscanned"
  }
}

# the clock port behind a register's clock pin, through buffers, inverters and clock gates
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One band of the die per chain, west to east. Each band goes down its west
# half and back up its east half, so both ends of a chain lie at the north
# edge where the scan ports are. Rows of the walk alternate direction.
proc scan_order_band {flops row_height} {
  set sorted [lsort -integer -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set west [lrange $sorted 0 [expr {$half - 1}]]
  set east [lrange $sorted $half end]
  set order {}
  foreach side [list $west $east] direction {down up} {
    set rows {}
    foreach flop $side {
      dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set forward 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {!$forward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set forward [expr {!$forward}]
    }
  }
  return $order
}

# rows of a small group, alternating direction
proc scan_order_rows {flops row_height} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
  }
  set order {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# Flops behind one clock gate stay together in the chain. A shift path
# between two gated branches carries the skew between them, and at the fast
# corner most such hops needed a hold buffer, so the groups are walked as the
# band walks single flops and each group is walked row by row.
proc scan_order_grouped {flops row_height} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 3] $flop
  }
  set centers {}
  dict for {key members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      incr x [lindex $flop 1]
      incr y [lindex $flop 2]
    }
    set count [llength $members]
    lappend centers [list $key [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach center [scan_order_band $centers $row_height] {
    lappend order {*}[scan_order_rows [dict get $groups [lindex $center 0]] $row_height]
  }
  return $order
}

# remove a net that drives nothing, and the cells that only fed it
proc scan_remove_dangling {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set drivers {}
        break
      }
      lappend drivers [$iterm getInst]
    }
    foreach cell $drivers {
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
    }
    if {[llength $drivers] || [$net getITermCount] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc scan_stitch_chains {domains scan_in scan_out max_length avoid_end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [expr {round(2.7 * $dbu)}]

  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    set clock_pin [$inst findITerm CLK]
    set clock [scan_clock_root $clock_pin]
    lassign [scan_center $inst] x y
    dict lappend by_clock $clock [list $inst $x $y [[$clock_pin getNet] getName]]
  }

  set report {}
  foreach domain $domains {
    lassign $domain clock count first_bit
    if {![dict exists $by_clock $clock]} {
      error "scan: no scan flops on clock $clock"
    }
    set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
    dict unset by_clock $clock
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set start [expr {$total * $chain / $count}]
      set end [expr {$total * ($chain + 1) / $count - 1}]
      set order [scan_order_grouped [lrange $flops $start $end] $row_height]
      if {[llength $order] > $max_length} {
        error "scan: chain [expr {$first_bit + $chain}] has [llength $order] flops, more than $max_length"
      }

      # keep a synchronizer's first stage off the chain's end
      for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {![scan_name_matches [[lindex $order $last 0] getName] $avoid_end]} {
          break
        }
      }
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

      set bit [expr {$first_bit + $chain}]
      set previous [scan_port_net $block "$scan_in\[$bit\]"]
      foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
          $output connect $previous
        }
      }

      # the RTL ties scan_out low: move the port onto the chain and drop the tie
      set port [$block findBTerm "$scan_out\[$bit\]"]
      set tied [$port getNet]
      $port disconnect
      $port connect $previous
      scan_remove_dangling $tied
      lappend report [list $bit $clock [llength $order]]
    }
  }

  if {[dict size $by_clock]} {
    error "scan: scan flops on clocks without chains: [dict keys $by_clock]"
  }
  foreach line $report {
    lassign $line bit clock length
    utl::report "scan: chain $bit on $clock, $length flops"
  }
  return $report
}
