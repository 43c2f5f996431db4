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
