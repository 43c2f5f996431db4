source $::env(PROJECT_ROOT)/flow/ppb_top/slice_abstract.tcl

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
