# Clock gates beside their registers.
#
# The clock plan (specification, clocking) puts each clock gate beside the
# registers that it feeds, so that its enable is timed against a clock no
# earlier than theirs. The tree builder instead hangs each gate on the upper
# tree and builds a subtree below it: the ingress head gate (442 registers)
# stood 327 ps and the flow table's head gates (24 registers each) 204 ps
# ahead of the registers that launch their enables (top-place-7).
#
# clock_gates_split gives every gate at most max_loads registers: a gate with
# more is copied, one copy for each group of nearby registers (the group's
# bounding box halved along its longer side until it holds max_loads or
# fewer), and each copy stands at the centre of its group with the same clock,
# enable and test enable. Equal enables give equal gated clocks, so the
# function is that of the RTL's gate. Each gate is sized for its load and then
# drives its registers directly: the tree is built on the clock roots only
# (clock_gates_tree_args), so that the builder balances the gate's clock pin
# with the registers' and builds nothing below it.

proc clock_gates_find {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc clock_gates_loads {gate} {
  set loads {}
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
  }
  return $loads
}

# groups of at most max_loads pins, by halving the bounding box along its longer side
proc clock_gates_groups {loads max_loads} {
  if {[llength $loads] <= $max_loads} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[expr {[lindex $xs end] - [lindex $xs 0]}] >= [expr {[lindex $ys end] - [lindex $ys 0]}] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  set first {}
  set second {}
  foreach point [lrange $sorted 0 [expr {$half - 1}]] {
    lappend first [lindex $point 2]
  }
  foreach point [lrange $sorted $half end] {
    lappend second [lindex $point 2]
  }
  return [concat [clock_gates_groups $first $max_loads] [clock_gates_groups $second $max_loads]]
}

proc clock_gates_master {count} {
  set db [ord::get_db]
  if {$count > 12} {
    set name ICGx3_ASAP7_75t_R
  } else {
    set name ICGx2_ASAP7_75t_R
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "clock gates: no master $name"
  }
  return $master
}

proc clock_gates_centre {loads} {
  set sx 0
  set sy 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  set n [llength $loads]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

proc clock_gates_split {max_loads} {
  set block [ord::get_db_block]
  set gates [clock_gates_find]
  set copies 0
  set split 0
  foreach gate $gates {
    set loads [clock_gates_loads $gate]
    if {[llength $loads] == 0} {
      error "clock gates: [$gate getName] drives nothing"
    }
    set groups [clock_gates_groups $loads $max_loads]
    set clock_net [[$gate findITerm CLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net [[$gate findITerm SE] getNet]
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $enable_net eq "NULL" || $test_net eq "NULL"} {
      error "clock gates: [$gate getName] has an open input"
    }
    # the first group stays on the gate of the RTL
    $gate swapMaster [clock_gates_master [llength [lindex $groups 0]]]
    lassign [clock_gates_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create $block [clock_gates_master [llength $group]] $name]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      [$copy findITerm SE] connect $test_net
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [clock_gates_centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    if {[llength $groups] > 1} {
      incr split
    }
  }
  puts "clock gates: [llength $gates] gates, $split split into $copies copies, at most $max_loads registers a gate"
  return $copies
}

# tree builder arguments: the clock roots only, so that nothing is built below a gate
proc clock_gates_tree_args {buffer} {
  set nets {}
  foreach clock {clk ring_clk} {
    set net [[ord::get_db_block] findNet $clock]
    if {$net eq "NULL"} {
      error "clock gates: no clock net $clock"
    }
    lappend nets $clock
  }
  return [list -sink_clustering_enable -repair_clock_nets -buf_list $buffer -clk_nets $nets]
}

# After the build, the tree builder has put the gates on a tree of their own
# next to the registers' tree, and that tree came out 50 to 125 ps ahead of
# the registers (trial top-place-8). Each gate leaves it for the net of the
# registers' tree of its clock whose driver is clocked nearest the mean of the
# registers without a gate less early_ps, weighed against the stub's length (a
# micron counts as 1 ps), at most max_per_leaf gates a net: a leaf that took
# 99 loads slewed at 436 ps in a trial. With early_ps about a gate's own
# delay, the gated registers come in step with the others. Leaf nets alone
# are too late for that: on them the gated registers came about 100 ps after
# the others (ring2), and hold from the ports failed by up to 194 ps at them.
# The gates' tree, left without loads, is taken out.
# the nets of the registers' trees: every clock net that a buffer drives and
# that has a register among its sinks, and the nets above them up to the root
proc clock_gates_register_tree {} {
  set found [dict create]
  set queue {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend queue $net
        break
      }
    }
  }
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9 && [llength $clocks] == 1} {
      lassign [$driver getAvgXY] ok x y
      lappend nets [list $net $arrival $x $y [lindex $clocks 0]]
    }
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend queue [$input getNet]
    }
  }
  return $nets
}

# mean arrival at the registers that no gate feeds: the sinks of clock nets
# that a buffer drives
proc clock_gates_register_mean {clock} {
  set total 0.0
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$clock ni [lmap c [get_property $pin clocks] { get_name $c }]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "clock gates: no register clock arrival on $clock"
  }
  return [expr {$total / $count}]
}

proc clock_gates_join {early_ps max_per_leaf} {
  set taken [dict create]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set leaves [clock_gates_register_tree]
  if {![llength $leaves]} {
    error "clock gates: no leaf net of a register tree"
  }
  set targets [dict create]
  foreach clock {clk ring_clk} {
    dict set targets $clock [expr {[clock_gates_register_mean $clock] - $early_ps}]
    utl::report [format "clock gates: %s mean of the registers without a gate %.1f ps, gate target %.1f ps" \
      $clock [expr {[dict get $targets $clock] + $early_ps}] [dict get $targets $clock]]
  }
  # every gate's clock first, since each move makes the timer update again
  set gates {}
  foreach gate [clock_gates_find] {
    set pin [sta::find_pin "[$gate getName]/CLK"]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1 || ![dict exists $targets [lindex $clocks 0]]} {
      error "clock gates: [$gate getName] is not clocked by one of clk and ring_clk"
    }
    lappend gates [list $gate [lindex $clocks 0]]
  }
  set moved 0
  set worst 0.0
  foreach entry $gates {
    lassign $entry gate clock
    set iterm [$gate findITerm CLK]
    set target [dict get $targets $clock]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf net arrival x y leaf_clock
      if {$leaf_clock ne $clock || [dict exists $taken $net] && [dict get $taken $net] >= $max_per_leaf} {
        continue
      }
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival $distance]
      }
    }
    if {$best eq ""} {
      error "clock gates: no leaf net of $clock for [$gate getName]"
    }
    lassign $best cost net arrival distance
    $iterm disconnect
    $iterm connect $net
    dict incr taken $net
    set worst [expr {max($worst, abs($arrival - $target))}]
    incr moved
  }
  # the gates' tree, now without loads, from its leaves up
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        lappend dead $inst
      }
    }
    if {![llength $dead]} {
      break
    }
    foreach inst $dead {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  utl::report [format "clock gates: %d gates on nets of the registers' trees (worst %.1f ps from the target), %d buffers of the gates' tree removed" \
    $moved $worst $removed]
}
