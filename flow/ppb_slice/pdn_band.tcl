# the M5 obstructions that kept the midway strap pairs out of the pin band
set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M5"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::report "pdn: $removed band obstructions removed"
