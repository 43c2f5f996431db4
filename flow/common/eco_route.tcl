source $::env(SCRIPTS_DIR)/util.tcl

set start [clock seconds]
set routed_db $::env(RESULTS_DIR)/5_route.odb
set spef_before $::env(OBJECTS_DIR)/5_route_eco_before.spef

if {![env_var_exists_and_non_empty RCX_RULES]} {
  error "eco route: the platform has no extraction rules (RCX_RULES)"
}

# extraction of the routed database
if {[env_var_equals ECO_ROUTE_EXTRACT 1]} {
  read_db $routed_db
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_before
  exit
}

# extract_parasitics rewrites the wire of every net it extracts, and detailed_route
# then reads the untouched nets as shorts to the rails, min-area and spacing
# violations. The parasitics before repair are therefore extracted in a session of
# their own, and the database is written before the last extraction.
file delete $spef_before
exec env ECO_ROUTE_EXTRACT=1 $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  -threads $::env(NUM_CORES) [info script] >@ stdout 2>@ stderr

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $routed_db
set block [ord::get_db_block]

# The flow's stages set the cells that repair must not use, but this session
# loads no stage script. Without it repair_design buffered a long wire with a
# hold cell (HB1xp67, 1.66 ns of slew) and setup fell to -889 ps (top-eco-2).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# constraints and wire layers
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# extracted parasitics, read for each corner
proc eco_read_spef {spef} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc eco_timing {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  utl::report "eco route: $label worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
  report_tns
  return [list $setup $hold]
}

# master, place and nets of every cell
proc eco_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# router markers that detailed route left in the database
set markers_before -1
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    set markers_before [$category getMarkerCount]
  }
}
if {$markers_before < 0} {
  error "eco route: the database holds no router markers (category DRC)"
}
eco_read_spef $spef_before
lassign [eco_timing "before"] setup_before hold_before

remove_fillers
set cells_before [eco_cells $block]

# edits of the level's own, then timing repair
global_route -start_incremental
if {[env_var_exists_and_non_empty ECO_EDIT_TCL]} {
  source $::env(ECO_EDIT_TCL)
}
# ECO_REPAIR_HOLD = 0 leaves hold, and ECO_SETUP_ITERATIONS = 0 setup, to a later stage
if {![env_var_equals ECO_REPAIR_HOLD 0]} {
  repair_timing_helper -hold
}
set setup_iterations 200
if {[env_var_exists_and_non_empty ECO_SETUP_ITERATIONS]} {
  set setup_iterations $::env(ECO_SETUP_ITERATIONS)
}
if {$setup_iterations > 0} {
  repair_timing_helper -setup -max_iterations $setup_iterations
}
# Slew and capacitance come last, so that the buffers the timing repair
# placed are judged too.
if {[env_var_equals ECO_REPAIR_DESIGN 1]} {
  repair_design_helper
}

# new and resized cells
set added 0
set resized 0
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict set changed $name 1
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    dict set changed $name 1
  }
}
set removed 0
dict for {name record} $cells_before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::report "eco route: $added cells added, $resized resized, $removed removed"

# legal places for them alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the nets whose pins changed or moved
set cells_after [eco_cells $block]
set touched [dict create]
dict for {name record} $cells_after {
  if {[dict exists $cells_before $name]} {
    set old [dict get $cells_before $name]
    if {$old eq $record} {
      continue
    }
    foreach {pin net} [lindex $old 3] {
      dict set touched $net 1
    }
  }
  foreach {pin net} [lindex $record 3] {
    dict set touched $net 1
  }
}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name]} {
    foreach {pin net} [lindex $record 3] {
      dict set touched $net 1
    }
  }
}
# Nets on the cells beside a changed one are routed again too. An untouched
# scan-enable net whose pin lost its access point beside a new cell stopped
# detailed route (DRT-1231).
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set gap [expr {[$block getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbours 0
foreach name [dict keys $changed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bin}]
  set row [expr {[$box yMin] / $bin}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $bins $key]} {
        continue
      }
      foreach other [dict get $bins $key] {
        set near [$other getBBox]
        if {[$near xMin] > [$box xMax] + $gap || [$near xMax] < [$box xMin] - $gap
            || [$near yMin] > [$box yMax] + $gap || [$near yMax] < [$box yMin] - $gap} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}
utl::report "eco route: $neighbours nets of neighbouring cells added"
# ECO_ROUTE_EXTRA_NETS names nets routed again as well, such as one whose pin
# had no access point when an earlier run of the stage rerouted it (DRT-1231)
if {[env_var_exists_and_non_empty ECO_ROUTE_EXTRA_NETS]} {
  foreach name $::env(ECO_ROUTE_EXTRA_NETS) {
    if {[$block findNet $name] eq "NULL"} {
      error "eco route: no net $name"
    }
    dict set touched $name 1
  }
  utl::report "eco route: [llength $::env(ECO_ROUTE_EXTRA_NETS)] named nets added"
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::report "eco route: wires of $rerouted nets removed"

# reroute
set incremental_args [list -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt]
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  lappend incremental_args -allow_congestion
}
global_route -end_incremental {*}$incremental_args

# The router's repair passes rip up routed nets beside its markers, and on the
# top one such net that the ECO had not touched stopped it (DRT-1231, a pin
# without access point). Where markers stand all over a level, every net is
# routed again on its kept guides.
if {[env_var_equals ECO_ROUTE_ALL_WIRES 1]} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::report "eco route: wires of all $rerouted nets removed"
}

# PRE_DETAIL_ROUTE_TCL is not sourced. The top's routed database already
# carries the slice abstract that it swaps in, and a second swap stops.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze.log {*}$route_args
if {![design_is_routed]} {
  error "eco route: nets left unrouted"
}
if {![file exists $drc_report]} {
  error "eco route: detailed route wrote no report $drc_report"
}
set handle [open $drc_report]
set markers_after [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

# fill and supplies
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
check_placement -verbose
global_connect

# The limit is the routed database's own count unless the level names a
# figure that its layout has already reached.
set markers_limit $markers_before
if {[env_var_exists_and_non_empty ECO_ROUTE_MARKER_LIMIT]} {
  set markers_limit $::env(ECO_ROUTE_MARKER_LIMIT)
}
# A database over the limit is kept aside for reading, and the stage fails.
if {$markers_after > $markers_limit} {
  write_db $::env(RESULTS_DIR)/5_route_eco_over.odb
  error "eco route: $markers_after router violations, more than $markers_limit (the routed database had $markers_before)"
}
file copy -force $routed_db $::env(RESULTS_DIR)/5_route_pre_eco.odb
write_db $routed_db

# timing after, from the written wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_route_eco.spef
eco_read_spef $::env(OBJECTS_DIR)/5_route_eco.spef
lassign [eco_timing "after"] setup_after hold_after
utl::report [format "eco route: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d added, %d resized, router markers %d -> %d, %.1f min" \
  $setup_before $setup_after $hold_before $hold_after $added $resized $markers_before $markers_after \
  [expr {([clock seconds] - $start) / 60.0}]]
