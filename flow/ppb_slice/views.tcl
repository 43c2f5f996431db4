# Abstract of the slice for the top, one corner a session: with both
# corners loaded the fast view would get the slow clock to output. The SDC is
# read without port drivers, since write_timing_model would count the clock
# port's driver into every arc. SLICE_VIEW_SOURCE names the database: the
# placed one (3_place) for an early top, or the routed one (6_final).
# A session with VIEW_SDC_MODE set writes that mode's SDC alone, as sign-off
# reads it, and may load every corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set sdc_mode ""
if {[env_var_exists_and_non_empty VIEW_SDC_MODE]} {
  set sdc_mode $::env(VIEW_SDC_MODE)
}
set view_corner $::env(CORNERS)
if {$sdc_mode eq "" && [llength $view_corner] != 1} {
  error "views: name one corner in CORNERS, not $view_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view_source $::env(SLICE_VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$view_source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The routed slice is timed on its built tree with the extracted
# parasitics, read before the SDC so that the port budgets count from the
# tree's real mean arrival.
set spef $::env(RESULTS_DIR)/$view_source.spef
set routed [file exists $spef]
if {$routed} {
  read_spef $spef
}

# From the tree on (4_cts, 5_1_grt) the clock is propagated, so a top can
# balance against the slice's insertion delay before the slice is routed.
if {$routed || [regexp {^[456]_} $view_source]} {
  set ::clock_tree_built 1
}

set views $::env(SLICE_VIEWS_DIR)
file mkdir $views

# constraints of one mode
if {$sdc_mode ne ""} {
  set ::slice_mode $sdc_mode
  read_sdc $::env(PROJECT_ROOT)/constraints/ppb_slice.sdc
  if {!$routed} {
    estimate_parasitics -placement
  }
  write_sdc -no_timestamp $views/ppb_slice_$sdc_mode.sdc
  report_worst_slack -max
  report_worst_slack -min
  exit
}

set ::slice_mode flow
set ::slice_port_drivers 0
read_sdc $::env(PROJECT_ROOT)/constraints/ppb_slice.sdc
if {!$routed} {
  estimate_parasitics -placement
}

write_timing_model -library_name ppb_slice_$view_corner -cell_name ppb_slice $views/ppb_slice_$view_corner.lib
if {$routed} {
  report_clock_min_period
  report_worst_slack -max
  report_worst_slack -min
}

# The abstract, netlist and parasitics come from the slow session alone, so
# that a later corner adds its Liberty view and leaves the files that the
# top's stages depend on as they are.
if {$view_corner ne "slow"} {
  exit
}

# The occupied layers are obstructed whole, except a band along the north
# edge on M5 and M6, where the exact obstructions stand, so that the top's
# router can reach the pins (scripts/abstract_edge.py).
set occupied $::env(RESULTS_DIR)/${view_source}_occupied.lef
set exact $::env(RESULTS_DIR)/${view_source}_exact.lef
write_abstract_lef -bloat_occupied_layers $occupied
write_abstract_lef -bloat_factor 1 $exact
puts [exec python3 $::env(PROJECT_ROOT)/scripts/abstract_edge.py $occupied $exact $views/ppb_slice.lef --layers M6]

# netlist and parasitics of the routed slice
if {$routed} {
  write_verilog -remove_cells [find_physical_only_masters] $views/ppb_slice.v
  file copy -force $spef $views/ppb_slice.spef
}
