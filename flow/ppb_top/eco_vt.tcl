# The threshold-voltage ECO, in place on the routed top (5_route.odb), after
# detailed route and before the finish stage. It changes masters only between
# flavours of one cell (the _L, _R and _SL cells of ASAP7 share their layout),
# so no cell moves and no wire is routed again; the finish stage then writes
# the GDS with the new masters.
#
# - Slew: each net with a pin over the slew limit less eco_vt_slew_margin_ps,
#   at either corner, gets its driver in SLVT.
# - Hold: each endpoint under eco_vt_hold_margin_ps of hold slack gets one
#   cell of its worst hold path made slower by one flavour (SLVT to LVT, LVT to
#   RVT), the cell whose worst setup slack is largest, provided that slack
#   stays above eco_vt_setup_keep_ps.
# Clock network cells and synchronizer flops are never changed. The stage runs once, marked by the
# block property vt_swaps_done, and fails if a check after the swaps is worse
# than before.
source $::env(SCRIPTS_DIR)/util.tcl

set routed_db $::env(RESULTS_DIR)/5_route.odb
set spef $::env(OBJECTS_DIR)/5_route_vt.spef

if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "eco vt: the platform has no extraction rules (RCX_RULES)"
}

# extraction in a session of its own: extract_parasitics rewrites the wires
# of the nets it extracts, so the written database never comes from a session
# that extracted
if {[env_var_equals ECO_VT_EXTRACT 1]} {
  read_db $routed_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

set start [clock seconds]
read_db $routed_db
set block [ord::get_db_block]
set db [ord::get_db]
set done [odb::dbIntProperty_find $block vt_swaps_done]
if {$done ne "NULL"} {
  utl::report "eco vt: the routed top already has its swaps ([$done getValue] cells), left as it is"
  exit
}

# ECO_VT_SPEF names parasitics already extracted from this database, for a
# rerun of the session's own steps
if {[env_var_exists_and_non_empty ECO_VT_SPEF]} {
  set spef $::env(ECO_VT_SPEF)
} else {
  file delete $spef
  exec env ECO_VT_EXTRACT=1 $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
# read_liberty after read_db links the design again
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

set eco_vt_slew_margin_ps 20.0
set eco_vt_hold_margin_ps 4.0
set eco_vt_setup_keep_ps 30.0
set eco_vt_hold_rounds 4

# pins over the slew limit, at any corner
proc eco_vt_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set pins $pin 1
    } elseif {[regexp {VIOLATED} $line]} {
      error "eco vt: slew report line not read: $line"
    }
  }
  return [dict keys $pins]
}

# a cell of the clock network: one that drives a clock net, or a gate or buffer of the tree
proc eco_vt_is_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  set name [$inst getName]
  return [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf* $name]
                || [string match clock_* $name] || [string match eco_clock* $name]}]
}

# a cell that keeps its flavour: one of the clock network, or a flop of a
# synchronizer (the instances u_*_sync of ppb_sync and ppb_reset_sync), whose
# resolution time a slower flavour would lengthen
proc eco_vt_kept {inst} {
  return [expr {[eco_vt_is_clock $inst] || [string match {*_sync.*} [$inst getName]]}]
}

# the same cell in another flavour, or "" if the kit has none
proc eco_vt_flavour {inst vt} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t)_(SL|L|R)$} $master -> base old]} {
    return ""
  }
  set name ${base}_$vt
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# the database swap, which the timer follows
proc eco_vt_swap {inst name} {
  if {![$inst swapMaster [[ord::get_db] findMaster $name]]} {
    error "eco vt: [$inst getName] could not take $name"
  }
}

proc eco_vt_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc eco_vt_counts {label} {
  set slew [llength [eco_vt_slew_violators]]
  set setup [eco_vt_ps [sta::worst_slack_cmd max]]
  set hold [eco_vt_ps [sta::worst_slack_cmd min]]
  utl::report [format "eco vt: %s: %d pins over the slew limit, worst setup %.1f ps, worst hold %.1f ps" \
    $label $slew $setup $hold]
  return [list $slew $setup $hold]
}

set swapped [dict create]

# slew
# The limit is the kit's (the liberty's default), read off the report. It is
# tightened by the margin for this session while the pins are gathered, and set
# back to the kit's figure after.
sta::redirect_string_begin
report_check_types -max_slew
set text [sta::redirect_string_end]
set limit_ps ""
foreach line [split $text \n] {
  if {[regexp {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+\s+\((VIOLATED|MET)\)} $line -> limit]} {
    set limit_ps [eco_vt_ps [sta::time_ui_sta $limit]]
    break
  }
}
if {$limit_ps eq ""} {
  error "eco vt: no slew limit read from the report"
}
set_max_transition [sta::time_sta_ui [expr {($limit_ps - $eco_vt_slew_margin_ps) * 1e-12}]] [current_design]
set near_pins [eco_vt_slew_violators]
set_max_transition [sta::time_sta_ui [expr {$limit_ps * 1e-12}]] [current_design]
lassign [eco_vt_counts "before"] slew_before setup_before hold_before
utl::report [format "eco vt: %d pins within %.0f ps of the %.0f ps slew limit" \
  [llength $near_pins] $eco_vt_slew_margin_ps $limit_ps]
set drivers [dict create]
foreach name $near_pins {
  # a name without a slash is a port of the top
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco vt: no port $name"
    }
    set net [$bterm getNet]
  } else {
    set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "eco vt: no pin $name"
    }
    set net [$iterm getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      dict set drivers [$inst getName] $inst
    }
  }
}
dict for {name inst} $drivers {
  if {[eco_vt_kept $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set old [[$inst getMaster] getName]
  set new [eco_vt_flavour $inst SL]
  if {$new ne "" && $new ne $old} {
    dict set swapped $name [list $old $new slew]
    eco_vt_swap $inst $new
  }
}
utl::report "eco vt: [dict size $swapped] of [dict size $drivers] drivers of those nets made SLVT"
eco_vt_counts "after the slew swaps"

# hold
set slower {SL L L R}
set hold_margin [sta::time_sta_ui [expr {$eco_vt_hold_margin_ps * 1e-12}]]
for {set round 1} {$round <= $eco_vt_hold_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  # The paths are read as names before anything else is asked of the timer: a
  # slack query or a swap updates the search and frees the path objects that it
  # returned.
  set paths {}
  foreach end $ends {
    set names {}
    foreach pin [[$end path] pins] {
      lappend names [get_full_name $pin]
    }
    lappend paths [list [get_full_name [$end pin]] $names]
  }
  set ends {}
  set plans {}
  foreach path $paths {
    lassign $path endpoint names
    set candidates {}
    # the path's output pins: the launching register's and the data path's cells
    foreach pin_name $names {
      # a port of the top (its name has no slash) is no cell
      if {[string first / $pin_name] < 0} {
        continue
      }
      set pin [sta::find_pin $pin_name]
      if {[sta::pin_direction $pin] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [$inst getName]
      if {[eco_vt_kept $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[dict exists $swapped $name] && [lindex [dict get $swapped $name] 2] eq "slew"} {
        continue
      }
      if {![regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> vt] || $vt eq "R"} {
        continue
      }
      set setup [eco_vt_ps [sta::time_ui_sta [get_property $pin slack_max]]]
      if {$setup >= $eco_vt_setup_keep_ps} {
        lappend candidates [list $name $setup]
      }
    }
    lappend plans [list $endpoint $candidates]
  }
  set changed 0
  set used [dict create]
  foreach plan $plans {
    lassign $plan endpoint candidates
    set best ""
    set best_setup ""
    foreach candidate $candidates {
      lassign $candidate name setup
      if {![dict exists $used $name] && ($best eq "" || $setup > $best_setup)} {
        set best $name
        set best_setup $setup
      }
    }
    if {$best eq ""} {
      utl::warn FLW 4 "eco vt: no cell to slow on the hold path to $endpoint"
      continue
    }
    set inst [$block findInst $best]
    set old [[$inst getMaster] getName]
    regexp {_(SL|L|R)$} $old -> vt
    set new [eco_vt_flavour $inst [dict get $slower $vt]]
    if {$new eq ""} {
      continue
    }
    dict set used $best 1
    if {[dict exists $swapped $best]} {
      dict set swapped $best [list [lindex [dict get $swapped $best] 0] $new hold]
    } else {
      dict set swapped $best [list $old $new hold]
    }
    eco_vt_swap $inst $new
    incr changed
  }
  utl::report "eco vt: hold round $round, [llength $paths] endpoints under $eco_vt_hold_margin_ps ps, $changed cells made slower"
  if {!$changed} {
    break
  }
}

lassign [eco_vt_counts "after"] slew_after setup_after hold_after

set report [open $::env(REPORTS_DIR)/5_eco_vt.txt w]
puts $report "# cell old_master new_master reason, written by flow/ppb_top/eco_vt.tcl"
dict for {name record} $swapped {
  puts $report "$name [join $record { }]"
}
close $report

if {$slew_after > $slew_before} {
  error "eco vt: slew pins rose from $slew_before to $slew_after"
}
if {$setup_after < $setup_before - 1.0} {
  error [format "eco vt: worst setup fell from %.1f to %.1f ps" $setup_before $setup_after]
}
if {$hold_after < $hold_before && $hold_after < 0} {
  error [format "eco vt: worst hold fell from %.1f to %.1f ps" $hold_before $hold_after]
}
if {$hold_after < 0} {
  utl::warn FLW 5 [format "eco vt: hold still misses by %.1f ps" $hold_after]
}

odb::dbIntProperty_create $block vt_swaps_done [dict size $swapped]
file copy -force $routed_db $::env(RESULTS_DIR)/5_route_pre_vt.odb
write_db $routed_db
utl::report [format "eco vt: %d cells swapped; slew pins %d -> %d, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %.1f min" \
  [dict size $swapped] $slew_before $slew_after $setup_before $setup_after $hold_before $hold_after \
  [expr {([clock seconds] - $start) / 60.0}]]
