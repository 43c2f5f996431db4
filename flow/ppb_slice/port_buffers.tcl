# Global placement leaves the port buffers midway between the pins and their
# logic, about 45 um in. Pull each one under its pin, so that the top drives
# a single buffer input and the abstract's pin capacitance stays small.
# Detailed placement legalizes them into the rows below the north edge.

# The inbound header buffers switch with every header that the top sends to
# any slice. Packed into the two edge rows they all draw from one VDD
# followpin, fed only by a via stack every 5.4 um, and set the slice's worst
# IR drop. They take the first, third and fifth row from the edge in turn, so
# that each of the top three VDD followpins carries a third of them.
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set staggered_rows {1 3 5}

set buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1} {
    continue
  }
  set cell [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$cell getMaster] getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  lappend buffers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $cell]
}

set moved 0
foreach entry [lsort -integer -index 0 $buffers] {
  lassign $entry pin_x cell
  set master [$cell getMaster]
  set rows [lindex $staggered_rows [expr {$moved % [llength $staggered_rows]}]]
  $cell setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$core_top - $rows * $row_height}]
  incr moved
}
utl::report "port buffers: $moved moved under their pins, staggered over rows $staggered_rows from the edge"
