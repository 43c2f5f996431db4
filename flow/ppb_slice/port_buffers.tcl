# Global placement leaves the port buffers midway between the pins and their
# logic, about 45 um in. Pull each one under its pin, so that the top drives
# a single buffer input and the abstract's pin capacitance stays small.
# Detailed placement legalizes them into the rows below the north edge.
set block [ord::get_db_block]
set core_top [[$block getCoreArea] yMax]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1} {
    continue
  }
  set cell [[lindex [$net getITerms] 0] getInst]
  set master [$cell getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
  $cell setLocation $x [expr {$core_top - [$master getHeight]}]
  incr moved
}
utl::report "port buffers: $moved moved under their pins"
