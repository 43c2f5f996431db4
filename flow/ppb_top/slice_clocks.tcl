# Slice clocks in step with the top's registers
# The tree builder takes a slice's insertion delay as the mean of the
# minimum and maximum clock tree paths of its view. The minimum is the
# slice's early SRAM clocks, so the slice pins came out about 100 ps early
# and the top's registers 100 to 107 ps after the slices' at SS (run
# top-route-4). Delay buffers go in front of each slice clock pin until the
# pin's arrival plus the view's maximum clock tree path meets the register
# mean.
proc slice_clocks_insertion {liberty} {
  set handle [open $liberty]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE]+)"} \
      $text -> insertion]} {
    error "slice clocks: no max_clock_tree_path in $liberty"
  }
  return $insertion
}

proc slice_clocks_register_mean {} {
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
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "slice clocks: no register clock arrival on clk"
  }
  return [expr {$total / $count}]
}

# a trial buffer is taken out again by the resizer (insert_buffer numbers the
# names that it is given, so the buffer is found as the pin's driver)
proc slice_clocks_undo {iterm} {
  set buffer ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "slice clocks: no trial buffer drives [[$iterm getInst] getName]/clk"
  }
  remove_buffers [list [$buffer getName]]
}

# The delay of one buffer at a slice pin ranged from 37 to 84 ps at SS
# (top-route-5), more than the 30 ps that the slices and the top's registers
# may differ by, so each step tries several drives and keeps the one that
# brings the slice nearest the register mean.
proc slice_clocks_align {liberty buffer_cells tolerance_ps max_buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insertion [slice_clocks_insertion $liberty]
  estimate_parasitics -placement
  set mean [slice_clocks_register_mean]
  utl::report [format "slice clocks: register mean %.1f ps, slice insertion %.1f ps" $mean $insertion]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set iterm [[$block findInst $name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set pin [sta::find_pin "$name/clk"]
    set before [get_property $pin arrival_max_rise]
    set added 0
    while {$added < $max_buffers} {
      set error [expr {$mean - ([get_property $pin arrival_max_rise] + $insertion)}]
      if {abs($error) <= $tolerance_ps} {
        break
      }
      set best ""
      set best_error $error
      set buffer_name ${name}_clock_delay$added
      foreach cell $buffer_cells {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
          -buffer_name $buffer_name -net_name $buffer_name
        estimate_parasitics -placement
        set trial [expr {$mean - ([get_property $pin arrival_max_rise] + $insertion)}]
        slice_clocks_undo $iterm
        if {abs($trial) < abs($best_error) - 2} {
          set best $cell
          set best_error $trial
        }
      }
      if {$best eq ""} {
        break
      }
      insert_buffer -buffer_cell $best -load_pins [list $pin] -location $location \
        -buffer_name $buffer_name -net_name $buffer_name
      # insert_buffer numbers the net name that it is given
      [$iterm getNet] setSigType CLOCK
      estimate_parasitics -placement
      incr added
    }
    set arrival [get_property $pin arrival_max_rise]
    utl::report [format "slice clocks: %s clk %.1f ps -> %.1f ps with %d buffers, registers %+.1f ps from the slice's" \
      $name $before $arrival $added [expr {$mean - ($arrival + $insertion)}]]
  }
}

# Slice clocks from the root
# Built on the clock roots only (clock gates beside their registers), the
# tree balances the slices with the clock gates on one tree and leaves the
# top's registers at about 470 ps, while the slice pins came at 406 to 602 ps
# and the slices' registers 283 ps later still (top-place-8 trial). Each slice
# pin therefore leaves that tree and takes a buffered branch of its own from
# the clock port: down the band's middle to its south edge, for the south
# slices on down the column channel to the row channel, and along the edge
# to the pin, one buffer at each corner and beside the pin.
proc slice_clocks_chain {name corners buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $name] findITerm clk]
  set root [[$block findBTerm clk] getNet]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $root
  set load $iterm
  set index 0
  # buffers from the pin back to the port, each driving the one after it
  # (insert_buffer numbers the names that it is given, so each buffer is
  # found as its load's driver)
  foreach corner [lreverse $corners] {
    set buffer_name ${name}_clock_branch$index
    set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    # the resizer refuses parasitics estimated before the pin moved (EST-0104)
    estimate_parasitics -placement
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location $corner \
      -buffer_name $buffer_name -net_name $buffer_name
    [$load getNet] setSigType CLOCK
    set buffer ""
    foreach other [[$load getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set buffer [$other getInst]
      }
    }
    if {$buffer eq ""} {
      error "slice clocks: no buffer drives [[$load getInst] getName]"
    }
    set load [$buffer findITerm A]
    incr index
  }
  # the branch that the slice left, if nothing else hangs on it
  if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      remove_buffers [list [[$driver getInst] getName]]
    }
  }
  utl::report "slice clocks: $name on a branch of $index buffers from the clock port"
}

proc slice_clocks_branches {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [[$block findBTerm clk] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2.0 / $dbu}]
  # the band's south edge and the row channel, from the slices' places
  set north [[$block findInst u_slice0] getBBox]
  set south [[$block findInst u_slice2] getBBox]
  set band_edge [expr {[$north yMax] / double($dbu) + 2.0}]
  set channel [expr {[$south yMax] / double($dbu) + 4.0}]
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
    set pin_x [expr {double($x) / $dbu}]
    set pin_y [expr {double($y) / $dbu}]
    set corners [list [list $port_x $band_edge]]
    if {$pin_y < [$north yMin] / double($dbu)} {
      lappend corners [list $port_x $channel]
      lappend corners [list $pin_x $channel]
    } else {
      lappend corners [list $pin_x $band_edge]
    }
    slice_clocks_chain $name $corners $buffer_cell
  }
}

# The top's registers later, where the slices are late: a buffer in front of
# the roots of the tree (every load of the clock port's net but the slice
# branches), while that brings the latest slice nearer the register mean.
proc slice_clocks_root_delay {liberty buffer_cell tolerance_ps max_buffers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insertion [slice_clocks_insertion $liberty]
  set root [[$block findBTerm clk] getNet]
  for {set added 0} {$added < $max_buffers} {incr added} {
    estimate_parasitics -placement
    set mean [slice_clocks_register_mean]
    set late -1e9
    foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
      set arrival [get_property [sta::find_pin "$name/clk"] arrival_max_rise]
      set late [expr {max($late, $arrival + $insertion - $mean)}]
    }
    utl::report [format "slice clocks: register mean %.1f ps, latest slice %+.1f ps after it" $mean $late]
    if {$late <= $tolerance_ps} {
      break
    }
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach iterm [$root getITerms] {
      if {[string match u_slice*_clock_branch* [[$iterm getInst] getName]]} {
        continue
      }
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {[llength $loads] == 0} {
      error "slice clocks: no tree root on the clock port's net"
    }
    set n [llength $loads]
    set name clock_root_delay$added
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [expr {$sx / $n / $dbu}] [expr {$sy / $n / $dbu}]] -buffer_name $name -net_name $name
    foreach net [$block getNets] {
      if {[string match clock_root_delay* [$net getName]]} {
        $net setSigType CLOCK
      }
    }
  }
}
