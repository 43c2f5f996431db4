# The top is synthesized and placed against the slice's early abstract and
# routed against the routed slice's (SLICE_VIEWS), whose pin band along the
# north edge is open on M5 and M6 (scripts/abstract_edge.py). A master's
# obstructions cannot be replaced in place, so the routed abstract is read
# as a library of its own, the slices are swapped onto it and the early
# master is removed.
proc slice_abstract_swap {lef_file master_name lib_name} {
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

# Global route reads an obstruction on a block's top layer as blocking the
# layer above too: with the slice's M6 obstruction, M7 over the slices had a
# third of its capacity and took 124,394 of 195,245 overflows (top-place-6
# trial). Global route therefore sees the slice without its M6 obstruction,
# and M6 over each slice, the pin band aside, is taken out of its capacity
# instead. Detailed route gets the whole abstract back.
proc slice_abstract_without {lef_file layers out_file} {
  set handle [open $lef_file]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set in_obs 0
  set skip 0
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set skip [expr {$layer in $layers}]
      if {$skip} {
        incr removed
      }
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  if {$removed != [llength $layers]} {
    error "slice abstract: found $removed of the obstruction layers $layers in $lef_file"
  }
  set handle [open $out_file w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
}
