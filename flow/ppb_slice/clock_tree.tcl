# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above. Size the tree with M5's resistance.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Take their clock pins off for the build, and
# hang them on the register tree afterwards.
set block [ord::get_db_block]
set ::slice_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::slice_sram_clocks [$inst getName]
  $pin disconnect
}
utl::report "clock tree: [llength $::slice_sram_clocks] SRAM clock pins held off the tree"
