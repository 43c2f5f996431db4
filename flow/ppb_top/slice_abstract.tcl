# The top is synthesized and placed against the slice's early abstract and
# routed against the routed slice's (SLICE_VIEWS), whose pin band along the
# north edge is open on M5 and M6 (scripts/abstract_edge.py). A master's
# obstructions cannot be replaced in place, so the routed abstract is read
# as a library of its own, the slices are swapped onto it and the early
# master is removed.
proc slice_abstract_swap {lef_file master_name} {
  set db [ord::get_db]
  set old {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend old $inst
    }
  }
  if {![llength $old]} {
    error "slice abstract: no instance of $master_name"
  }
  set old_master [[lindex $old 0] getMaster]
  # read_lef names the library after the file
  set lib_name ${master_name}_routed
  if {[$db findLib $lib_name] ne "NULL"} {
    error "slice abstract: library $lib_name is already loaded"
  }
  # kept out of the results folder, whose LEF files the GDS merge reads with the DEF
  set copy $::env(OBJECTS_DIR)/$lib_name.lef
  file copy -force $lef_file $copy
  read_lef -library $copy
  set lib [$db findLib $lib_name]
  if {$lib eq "NULL" || [$lib findMaster $master_name] eq "NULL"} {
    error "slice abstract: $lef_file gave no master $master_name"
  }
  set new_master [$lib findMaster $master_name]
  if {$new_master eq $old_master} {
    error "slice abstract: $lef_file did not give a new master"
  }
  foreach inst $old {
    if {![$inst swapMaster $new_master]} {
      error "slice abstract: [$inst getName] could not take the routed abstract"
    }
  }
  odb::dbMaster_destroy $old_master
  utl::report "slice abstract: [llength $old] instances of $master_name on $lef_file,\
    [llength [$new_master getObstructions]] obstructions"
}

slice_abstract_swap $::env(SLICE_VIEWS)/ppb_slice.lef ppb_slice
