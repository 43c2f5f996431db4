source $::env(PROJECT_ROOT)/flow/ppb_top/slice_abstract.tcl
set grt_abstract $::env(OBJECTS_DIR)/ppb_slice_without_m6.lef
slice_abstract_without $::env(SLICE_VIEWS)/ppb_slice.lef {M6} $grt_abstract
slice_abstract_swap $grt_abstract ppb_slice ppb_slice_grt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_band 1.4
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu) - $pin_band}]] -layer M6 -adjustment 1.0
}
# databases floorplanned before the SRAMs were aligned to the tracks
source $::env(PROJECT_ROOT)/flow/ppb_top/macro_tracks.tcl
macro_tracks_align fake*
# The slices' pins are all on M5: each slice moves across by less than one
# M5 pitch, so that they stand on the top's tracks (1,000 pins off the
# tracks, DRT-0419, in top-route-3).
macro_tracks_align ppb_slice x

# The tree's nets lose their double spacing. Global route gave the band no
# room for it and took it off a few nets at a time, restarting its rounds
# each time (top-route-2).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::report "global route: non-default rule taken off $ndr_nets nets"

# The flow routes again incrementally after power recovery, which changes
# nothing with RECOVER_POWER at 0. On this congested top that round drops
# the global routes (EST-0005 after it), so it is skipped.
if {$::env(RECOVER_POWER) != 0} {
  error "global route: the incremental round is skipped only without power recovery"
}
rename ::global_route ::grt_global_route
proc ::global_route {args} {
  if {"-start_incremental" in $args || "-end_incremental" in $args} {
    utl::report "global route: incremental round skipped"
    return
  }
  ::grt_global_route {*}$args
}
