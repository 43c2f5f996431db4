# The tree ECO, in place on the tree stage's database. Its first steps bring a
# tree database built before a change up to it, since building the tree again
# takes about two hours; each of them stops if it finds nothing to change and
# nothing already changed. The clock branches and the spreading of crowded
# windows follow, once each, marked by a property of the block.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# in place, unless ECO_SOURCE_DIR names another variant's results
set source_dir $::env(RESULTS_DIR)
if {[info exists ::env(ECO_SOURCE_DIR)]} {
  set source_dir $::env(ECO_SOURCE_DIR)
}
read_db $source_dir/4_cts.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# slice reset flops
# RTL change 1: the flops clear at once with rst_n and leave the scan chains.
# Each scan flop becomes the kit's flop with asynchronous set and reset on
# the same nets, reset by rst_n through its input buffer (the net that sets
# the core reset synchronizer), set tied high. Its successor on the chain
# takes its scan input.
set scan_flops {}
set async_flops {}
foreach inst [$block getInsts] {
  # odb keeps the netlist's escapes in instance names; the flops' tie cells
  # carry the flop's name with a number after it
  if {![regexp {^slice_rst_n\[[0-9]+\]\$_DFF_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    lappend async_flops $inst
  } else {
    error "eco: [$inst getName] is a $master"
  }
}
if {![llength $scan_flops] && ![llength $async_flops]} {
  error "eco: no slice reset flop found"
}
if {[llength $scan_flops] && [llength $async_flops]} {
  error "eco: slice reset flops are partly changed ([llength $async_flops] of [expr {[llength $scan_flops] + [llength $async_flops]}])"
}
if {![llength $scan_flops]} {
  utl::report "eco: the [llength $async_flops] slice reset flops already have an asynchronous reset"
} else {
  # the net that sets the core reset synchronizer is rst_n through its input buffer
  set reset_net NULL
  foreach inst [$block getInsts] {
    if {[string match {u_core_reset_sync.stage\[0\]*} [string map {\\ {}} [$inst getName]]]} {
      set pin [$inst findITerm SETN]
      if {$pin ne "NULL"} {
        set reset_net [$pin getNet]
      }
    }
  }
  if {$reset_net eq "NULL"} {
    error "eco: no set pin on the core reset synchronizer's first stage"
  }
  # the net must come from the rst_n port, directly or through one buffer
  set from_port 0
  foreach bterm [$reset_net getBTerms] {
    if {[$bterm getName] eq "rst_n"} { set from_port 1 }
  }
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach bterm [[$input getNet] getBTerms] {
          if {[$bterm getName] eq "rst_n"} { set from_port 1 }
        }
      }
    }
  }
  if {!$from_port} {
    error "eco: [$reset_net getName] does not come from rst_n"
  }
  set flop_master [eco_master DFFASRHQNx1_ASAP7_75t_L]
  set tie_master [eco_master TIEHIx1_ASAP7_75t_L]
  foreach old $scan_flops {
    set name [$old getName]
    set nets {}
    foreach pin {D CLK QN SI SE} {
      set net [[$old findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name has no net on $pin"
      }
      dict set nets $pin $net
    }
    set loc [$old getLocation]
    set orient [$old getOrient]
    # the flop's successors on the chain take its scan input
    # (directly or behind the repair buffers on its output)
    set successors 0
    set todo [list [dict get $nets QN]]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          $iterm disconnect
          $iterm connect [dict get $nets SI]
          incr successors
        } elseif {[string match BUF* [[$sink getMaster] getName]]} {
          lappend todo [[$sink findITerm Y] getNet]
        }
      }
    }
    if {$successors != 1} {
      error "eco: $name has $successors successors on its chain"
    }
    if {[llength [[dict get $nets QN] getBTerms]]} {
      error "eco: $name drives a port directly"
    }
    odb::dbInst_destroy $old
    regsub {\$_DFF_P_$} $name {$_DFF_PN0_} new_name
    set new [odb::dbInst_create $block $flop_master $new_name]
    $new setOrient $orient
    $new setLocation [lindex $loc 0] [lindex $loc 1]
    $new setPlacementStatus PLACED
    [$new findITerm D] connect [dict get $nets D]
    [$new findITerm CLK] connect [dict get $nets CLK]
    [$new findITerm QN] connect [dict get $nets QN]
    [$new findITerm RESETN] connect $reset_net
    set tie [odb::dbInst_create $block $tie_master "${new_name}_set_tie"]
    $tie setOrient $orient
    $tie setLocation [lindex $loc 0] [lindex $loc 1]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block "${new_name}_set"]
    [$tie findITerm H] connect $tie_net
    [$new findITerm SETN] connect $tie_net
    # the scan enable net loses one load; an unloaded scan input net is an error
    if {![llength [[dict get $nets SI] getITerms]]} {
      error "eco: scan input of $name has no load left"
    }
    utl::report "eco: $name -> $new_name (reset [$reset_net getName], $successors chain successor(s) moved)"
  }
}

# clock ports inside the die, centred on an M7 track, of a width M7 allows
source $::env(PROJECT_ROOT)/flow/ppb_top/pins_grid.tcl
pins_clock_on_track {clk ring_clk} M7 0.16 0.8

# macros on the tracks, then the grid
# The grid script puts slices 2 and 3 on VDD_SW and moves the ports off the
# grid's edge pads.
source $::env(PROJECT_ROOT)/flow/ppb_top/macro_tracks.tcl
macro_tracks_align fake*
# The slices' pins are all on M5: each slice moves across by less than one
# M5 pitch, so that they stand on the top's tracks (1,000 pins off the
# tracks, DRT-0419, in top-route-3).
macro_tracks_align ppb_slice x
# The grid script creates the switched domain again; the floorplan's grid
# step left its group behind (its region is removed after the grid).
set group [$block findGroup PD_SW]
if {$group ne "NULL"} {
  odb::dbGroup_destroy $group
}
# the script defines the domains that the rip-up reads
source $::env(PDN_TCL)
pdngen -ripup
pdngen
source $::env(POST_PDN_TCL)

# SRAM clocks below a clock gate
# The tree script took any buffered clock net, and joined the tail table to one
# below a clock gate in clk1. Such a pin is joined again, with the tree timed.
source $::env(PROJECT_ROOT)/flow/ppb_top/sram_clocks_early.tcl
set gated_srams [sram_clocks_gated]
if {[llength $gated_srams]} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  sram_clocks_rejoin $gated_srams 60
}

# core reset tree, rebuilt for timing (reset_tree.tcl)
source $::env(PROJECT_ROOT)/flow/ppb_top/reset_tree.tcl
if {[odb::dbBoolProperty_find $block reset_tree_rebuilt] eq "NULL"} {
  if {![llength $gated_srams]} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    source $::env(LAYER_PARASITICS_FILE)
  }
  reset_tree_rebuffer
}

# clock branches (eco_clocks.tcl), once, with placement parasitics and the
# tree stage's repairs done: an SRAM that the tree stage joined less than
# 10 ps ahead of the register mean gets a buffer of its own, fed early in the
# tree, and a leaf net with a sink over TOP_TREE_LEAF_SLEW_PS at SS is split
# in two, the half away from its driver on a buffer of its own. Placement
# parasitics read a spread leaf of the flow table at 46.1 ps where its routed
# slew was 76.8 ps, so the limit stands well below the 60 ps that the clock
# pins must meet at TT.
if {[odb::dbBoolProperty_find $block tree_branches_done] ne "NULL"} {
  utl::report "eco: the clock branches are already in"
} else {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    source $::env(LAYER_PARASITICS_FILE)
  }
  estimate_parasitics -placement
  set ::env(ECO_CLOCK_SLEW_PS) $::env(TOP_TREE_LEAF_SLEW_PS)
  source $::env(PROJECT_ROOT)/flow/ppb_top/eco_clocks.tcl
  odb::dbBoolProperty_create $block tree_branches_done 1
}

# crowded windows, once: cell area is counted in 5 um windows by cell centre,
# and the cells of every window over TOP_TREE_SPREAD_DENSITY get
# TOP_TREE_SPREAD_SITES sites of padding on each side for the legalisation
# below, which moves some of them into the windows around. The placer's target
# is 55%, while timing repair and the tree's buffers fill windows over the
# slices' in_hdr pin fields and the flow table to 80 to 100%, and those are
# the windows where the router leaves its markers.
proc eco_crowded_cells {limit} {
  set block [ord::get_db_block]
  set window [expr {5 * [$block getDbUnitsPerMicron]}]
  set area [dict create]
  set members [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $window}] [expr {([$box yMin] + [$box yMax]) / 2 / $window}]]
    dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
    dict lappend members $key $inst
  }
  set crowded {}
  set windows 0
  dict for {key total} $area {
    if {$total > $limit * $window * $window} {
      incr windows
      lappend crowded {*}[dict get $members $key]
    }
  }
  utl::report [format "eco: %d windows of 5 um over %.0f%% cell area, %d cells" $windows [expr {100 * $limit}] [llength $crowded]]
  return $crowded
}
if {[odb::dbBoolProperty_find $block crowded_windows_spread] ne "NULL"} {
  utl::report "eco: the crowded windows are already spread"
} else {
  set crowded [eco_crowded_cells $::env(TOP_TREE_SPREAD_DENSITY)]
  foreach inst $crowded {
    dpl::set_padding_inst $inst $::env(TOP_TREE_SPREAD_SITES) $::env(TOP_TREE_SPREAD_SITES)
  }
  odb::dbBoolProperty_create $block crowded_windows_spread 1
}

# legal placement for the new cells
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
if {[file normalize $source_dir] ne [file normalize $::env(RESULTS_DIR)]} {
  file copy -force $source_dir/4_cts.sdc $::env(RESULTS_DIR)/4_cts.sdc
}
