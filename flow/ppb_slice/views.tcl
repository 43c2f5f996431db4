# Abstract of the placed slice for the top, one corner a session: with both
# corners loaded the fast view would get the slow clock to output. The SDC is
# read without port drivers, since write_timing_model would count the clock
# port's driver into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "views: name one corner in CORNERS, not $view_corner"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SLICE_VIEW_SOURCE).odb

set ::slice_mode flow
set ::slice_port_drivers 0
read_sdc $::env(PROJECT_ROOT)/constraints/ppb_slice.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $::env(SLICE_VIEWS_DIR)
file mkdir $views
write_timing_model -library_name ppb_slice_$view_corner -cell_name ppb_slice $views/ppb_slice_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views/ppb_slice.lef
