# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above. Size the tree with M5's resistance.
set_wire_rc -clock -layer M5

# the six SRAMs join the register tree after the build, the slices stay on it
source $::env(PROJECT_ROOT)/flow/common/sram_clocks.tcl
set ::top_sram_clocks [concat [sram_clocks_hold fakeram*] [sram_clocks_hold fakeregfile*]]

# clock gates beside their registers: the tree on the clock roots only, or
# the builder's own gated subtrees with the slices held off the build
source $::env(PROJECT_ROOT)/flow/ppb_top/clock_gates.tcl
if {![info exists ::env(TOP_CLOCK_GATES_JOIN)] || $::env(TOP_CLOCK_GATES_JOIN)} {
  set ::env(CTS_ARGS) [clock_gates_tree_args $::env(CTS_BUF_LIST)]
  puts "clock tree arguments: $::env(CTS_ARGS)"
} else {
  sram_clocks_hold ppb_slice
}
