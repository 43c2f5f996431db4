# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above. Size the tree with M5's resistance.
set_wire_rc -clock -layer M5

# the six SRAMs join the register tree after the build, the slices stay on it
source $::env(PROJECT_ROOT)/flow/common/sram_clocks.tcl
set ::top_sram_clocks [concat [sram_clocks_hold fakeram*] [sram_clocks_hold fakeregfile*]]
