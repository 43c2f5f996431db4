# Register clocks after the tree: port registers moved to the register mean,
# and scan inputs that hold repair leaves buffered.
#
# The gated and the free registers are not apart on average: at SS, 5,122
# free registers at 482.1 ps and 11,006 gated at 489.5 ps after the slice
# branches (rtl8's tree), so no delay in front of either tree serves. The
# spread lies within each tree.

# the clock pins of the top's own registers, as {iterm pin} pairs (odb names
# serve sta::find_pin; the timer's names escape the brackets)
proc register_clocks_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend found [list $iterm [sta::find_pin "[$inst getName]/CLK"]]
  }
  return $found
}

# Scan inputs that hold repair leaves
# Hold repair ended on scan inputs driven straight by the previous chain flop
# with about 800 ps of setup slack, which it never buffered: it added one
# buffer an iteration elsewhere at a flat worst slack until its cap (rtl7:
# -32.5 ps with 3,458 buffers, rtl8: -22.7 ps from the 2,541st buffer on).
# A delay cell goes in front of each scan input that misses hold by less than
# the margin, in rounds until none does, before repair and after it; the
# chain hop is a single net and its setup slack covers many cells. On rtl8's
# tree 1,606 scan inputs were under 10 ps of hold slack, worst -70.2 ps.
# cells: {cell delay_ps} pairs, slowest first (delay at FF with one load); each
# scan input gets the slowest whose delay does not pass what it misses
proc scan_hold_buffers {cells margin_ps max_rounds label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set total 0
  set parasitics -placement
  if {[info exists ::scan_hold_parasitics]} {
    set parasitics $::scan_hold_parasitics
  }
  for {set round 0} {$round < $max_rounds} {incr round} {
    estimate_parasitics $parasitics
    set missing {}
    set worst 1e9
    foreach inst [$block getInsts] {
      if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/SI"]
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        continue
      }
      if {$slack < $margin_ps} {
        lappend missing [list $inst $pin $slack]
        set worst [expr {min($worst, $slack)}]
      }
    }
    utl::report [format "scan hold %s: round %d, %d scan inputs under %.1f ps of hold slack, worst %.1f ps" \
      $label $round [llength $missing] $margin_ps [expr {[llength $missing] ? $worst : 0.0}]]
    if {![llength $missing]} {
      break
    }
    set index 0
    foreach entry $missing {
      lassign $entry inst pin slack
      set buffer_cell [lindex $cells end 0]
      foreach pair $cells {
        lassign $pair cell delay
        if {$delay <= $margin_ps - $slack} {
          set buffer_cell $cell
          break
        }
      }
      lassign [[$inst findITerm SI] getAvgXY] found x y
      set name scan_hold_${label}_${round}_$index
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name $name
      incr index
    }
    incr total $index
  }
  utl::report "scan hold $label: $total buffers in front of scan inputs"
  return $total
}

# Port registers at the register mean
# The port budgets count from the mean clock arrival of the registers, and the
# clocks check holds each register on a port path within 5% of the period of
# that mean at every corner. The tree spreads the registers over about 200 ps
# at SS, and 355 of 1,470 port registers stood outside the window on
# top-route-6; the worst setup path of rtl8 (-87.0 ps) is tmd_ready into
# u_dispatch_out.held[5], clocked 93 ps before the mean. Each leaf net's early
# port registers get a delay buffer of their own, in rounds, until their mean
# stands within the tolerance of the register mean. Late port registers are
# counted and left.
# the registers that a data input reaches through logic, or that reach an
# output, by odb names (clock, resets and scan_en aside; slices, SRAMs and
# clock gates end a walk)
proc port_clocks_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return stop
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]} {
    return register
  }
  return logic
}

proc port_clocks_registers {} {
  set block [ord::get_db_block]
  set skip {clk ring_clk rst_n ring_rst_n scan_en}
  set found {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward [$bterm getNet]
    }
  }
  array set seen {}
  while {[llength $forward]} {
    set next {}
    foreach net $forward {
      if {[info exists seen([$net getName])]} {
        continue
      }
      set seen([$net getName]) 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [port_clocks_kind $inst] {
          register { dict set found [$inst getName] 1 }
          logic {
            foreach other [$inst getITerms] {
              if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
    }
    set forward $next
  }
  array unset seen
  array set seen {}
  while {[llength $backward]} {
    set next {}
    foreach net $backward {
      if {[info exists seen([$net getName])]} {
        continue
      }
      set seen([$net getName]) 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [port_clocks_kind $inst] {
          register { dict set found [$inst getName] 1 }
          logic {
            foreach other [$inst getITerms] {
              if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend next [$other getNet]
              }
            }
          }
        }
      }
    }
    set backward $next
  }
  return [dict keys $found]
}

proc port_clocks_register_mean {} {
  set total 0.0
  set count 0
  foreach entry [register_clocks_pins] {
    lassign $entry iterm pin
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "port clocks: no register clock arrival on clk"
  }
  return [expr {$total / $count}]
}

# buffer_cells: {cell delay_ps} pairs, slowest first; each round gives a group
# the slowest cell whose delay does not pass its distance to the mean
proc port_clocks_align {buffer_cells tolerance_ps max_rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  # the port registers' clock pins by odb name
  set wanted {}
  foreach name [port_clocks_registers] {
    dict set wanted $name 1
  }
  set ports {}
  foreach entry [register_clocks_pins] {
    lassign $entry iterm pin
    if {[dict exists $wanted [[$iterm getInst] getName]] &&
        "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      lappend ports $entry
    }
  }
  if {![llength $ports]} {
    error "port clocks: no port register on clk"
  }
  set total 0
  for {set round 0} {$round <= $max_rounds} {incr round} {
    set mean [port_clocks_register_mean]
    set groups {}
    set early 0
    set late 0
    set worst_early 0.0
    set worst_late 0.0
    foreach entry $ports {
      lassign $entry iterm pin
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        continue
      }
      set offset [expr {$arrival - $mean}]
      set worst_early [expr {min($worst_early, $offset)}]
      set worst_late [expr {max($worst_late, $offset)}]
      if {$offset > $tolerance_ps} {
        incr late
      } elseif {$offset < -$tolerance_ps} {
        incr early
        dict lappend groups [[$iterm getNet] getName] [list $iterm $pin $offset]
      }
    }
    utl::report [format "port clocks: round %d, register mean %.1f ps, %d port registers, %d early (worst %.1f ps), %d late (worst %+.1f ps)" \
      $round $mean [llength $ports] $early $worst_early $late $worst_late]
    if {$round == $max_rounds || ![dict size $groups]} {
      break
    }
    set index 0
    dict for {net members} $groups {
      set sum 0.0
      set sx 0.0
      set sy 0.0
      set pins {}
      foreach member $members {
        lassign $member iterm pin offset
        set sum [expr {$sum - $offset}]
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        lappend pins $pin
      }
      set n [llength $members]
      set need [expr {$sum / $n}]
      set cell ""
      foreach pair $buffer_cells {
        lassign $pair candidate delay
        if {$delay <= $need + $tolerance_ps} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} {
        set cell [lindex $buffer_cells end 0]
      }
      set name port_clock_delay_${round}_$index
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] -buffer_name $name -net_name $name
      incr index
    }
    foreach net [$block getNets] {
      if {[string match port_clock_delay_* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
    incr total $index
    estimate_parasitics -placement
  }
  utl::report "port clocks: $total delay buffers in front of port registers"
}
