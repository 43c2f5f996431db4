# Hand-off views of the routed top, one corner a session: with both corners
# loaded the fast view would get the slow clock to output. The SDC is read in
# func mode without port drivers, since write_timing_model would count the
# clock port's driver into every arc. A session with VIEW_SDC_MODE set writes
# that mode's SDC alone, as sign-off reads it, and may load every corner.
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
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# A top finished from global route has no extracted parasitics, and its
# views then rest on placement estimates.
set spef $::env(RESULTS_DIR)/6_final.spef
set extracted [file exists $spef]
if {$extracted} {
  read_spef $spef
} else {
  utl::warn FLW 1 "views: no $spef, the views use placement estimates"
}

set ::clock_tree_built 1
set views $::env(TOP_VIEWS_DIR)
file mkdir $views

# constraints of one mode
if {$sdc_mode ne ""} {
  set mode $sdc_mode
  read_sdc $::env(TOP_SDC)
  if {!$extracted} {
    estimate_parasitics -placement
  }
  write_sdc -no_timestamp $views/ppb_top_$sdc_mode.sdc
  report_worst_slack -max
  report_worst_slack -min
  exit
}

set mode func
set top_port_drivers 0
read_sdc $::env(TOP_SDC)
if {!$extracted} {
  estimate_parasitics -placement
}

write_timing_model -library_name ppb_top_$view_corner -cell_name ppb_top $views/ppb_top_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ppb_top.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/ppb_top.v
  if {$extracted} {
    file copy -force $spef $views/ppb_top.spef
  }
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/ppb_top.gds
}
report_worst_slack -max
report_worst_slack -min
