# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and above. Size the tree with M5's resistance.
set_wire_rc -clock -layer M5

source $::env(PROJECT_ROOT)/flow/common/sram_clocks.tcl
set ::slice_sram_clocks [sram_clocks_hold fakeram*]
