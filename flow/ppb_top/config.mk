export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/ppb_top

export DESIGN_NAME = ppb_top
export DESIGN_NICKNAME = ppb_top
export PLATFORM = asap7

# sources
TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ppb_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv) $(TOP_RTL)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ppb_top.sdc
export TOP_SDC = $(SDC_FILE)

# slice abstract and top SRAMs
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/ppb_slice/views
export SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/ppb_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/ppb_slice_fast.lib
SLICE_TYPICAL_LIB ?= $(SLICE_VIEWS)/ppb_slice_typical.lib
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(SLICE_VIEWS)/ppb_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_SLOW_LIB)
# the slice's GDS with its copies of library cells empty (scripts/gds_strip_library.py)
SLICE_GDS ?= $(SLICE_VIEWS)/ppb_slice.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# synthesis at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_MINIMUM_KEEP_SIZE = 0
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# analysis corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_FAST_LIB)
# typical, for the hand-off view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_TYPICAL_LIB)

# floorplan
export DIE_AREA = 0 0 300.024 422.01
export CORE_AREA = 0 0 300.024 422.01
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# scan
# The clk-side copies of slice_en, iso_en and slice_rst are scanned like other flops, so that
# launch-off-capture can load them; the other synchronizers' first stages stay off the chains.
# The slice reset flops clear asynchronously and have no scan twin, as the reset synchronizers.
# So do the clamps' isolation registers, which rst_n sets.
export SCAN_INSERT_TCL = $(PROJECT_ROOT)/flow/common/scan_insert.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export TOP_MAX_FANOUT ?= 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/post_global_place.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = {clk 16 32} {ring_clk 1 48}
# The ports fix 16 clk chains for the top's own flops, so each chain holds a sixteenth of them
# (about 1,000).
export SCAN_MAX_LENGTH = 1050
SCAN_EXCLUDE ?= *u_request_sync.meta* *u_acknowledge_sync.meta* *reset*sync.stage* slice_rst_n* *u_isolate
export SCAN_EXCLUDE
export SCAN_AVOID_END = *u_ctrl_sync.meta*

# placement
export PRE_RESIZE_TCL = $(TOP_FLOW)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
# The band is sized for its routed cells at 45% of its rows. At a target of 0.42 global placement
# stalled at 20% overflow and diverged (top-place-5), with the cells that serve the slice pins packed
# along the slices' edges, so the target leaves them room to gather there.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# The slices cover three quarters of the die and block M1 to M6, so the placer's congestion estimate
# reads nearly every tile over them as overflowed and keeps inflating cells in the band (to a target
# density of 0.89). Congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/set_rc.tcl

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M4
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export TOP_HOLD_REPAIR ?= 1
# A cap of 2% stopped hold repair after 1,447 buffers at -5.8 ps (ring7).
export TOP_HOLD_BUFFER_PERCENT ?= 5
# Once no clock gate has more than 24 registers, the builder's own subtree
# under each gate, with the slices held off the build, left setup at -195.2 ps
# and hold at -81.0 ps after the tree (ring3b), against -332.6 ps and -197.5 ps
# with the tree built on the clock roots and the gates moved onto the
# registers' tree afterwards (TOP_CLOCK_GATES_JOIN = 1, ring3).
export TOP_CLOCK_GATES_JOIN ?= 0
# Setup is repaired at global route, whose parasitics see the ordering unit's
# long wires (placement parasitics read them about 200 ps short).
export TOP_SETUP_REPAIR ?= 0
# Port registers moved to the register mean by delay buffers on their leaf
# nets (flow/ppb_top/register_clocks.tcl): on rtl8's tree it cost 9 ps of
# setup and 6 ps of hold, so it is off.
export TOP_PORT_CLOCKS ?= 0
# The tree ECO splits a leaf net with a sink slewing over this at SS with placement parasitics
# (flow/ppb_top/eco_tree.tcl): the flow table's gated leaves read 46 to 50 ps there and up to
# 76.8 ps at SS once routed (signoff-top-9), against 60 ps at TT.
export TOP_TREE_LEAF_SLEW_PS ?= 40
# The tree ECO spreads the cells of 5 um windows over this cell area by padding them on each
# side for its legalisation (flow/ppb_top/eco_tree.tcl).
export TOP_TREE_SPREAD_DENSITY ?= 0.7
export TOP_TREE_SPREAD_SITES ?= 1
# After the tree, repair over every one of about 3,000 failing endpoints (most
# of them clock-gate enables) moved 10 ps in ten minutes, so repair works on
# the worst 5% and leaves the rest to the ECO on the routed top.
export TNS_END_PERCENT = 5

# global route
# The slice master takes the routed slice's obstructions first, whose pin
# band along the north edge is open on M5 and M6, and the tree's nets lose
# their double spacing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
# Setup and hold are repaired with global-route parasitics in a step of its
# own after global route (flow/ppb_top/grt_repair.tcl), which saves the
# routed database first. The flow's own repair there runs inside the global
# route session and writes nothing until it ends (two hours in top-place-13).
export SKIP_INCREMENTAL_REPAIR = 1
# Setup repair there only removes buffers, sizes and swaps pins, and stops
# after 500 iterations. Its full sequence was not bounded in time
# (top-place-14), and this one stalled after about 490 (top-place-18).
export TOP_GRT_SETUP_PASSES ?= 2
export TOP_GRT_SETUP_SEQUENCE ?= unbuffer,sizeup,swap
export TOP_GRT_SETUP_ITERATIONS ?= 500
# Global route runs its full rounds: the taller band and the slice abstract
# without its M6 obstruction (flow/ppb_top/slice_abstract.tcl) took a trial
# on the placed top from 195,245 overflows to 5,989 after three rounds.
# Congestion is allowed so that the stage writes its database, and detailed
# route starts only once the overflow is judged.
# The kit has no antenna rules and no diode cell, and on this congested top
# the antenna repair left no global routes for the parasitics estimate after
# it (EST-0005).
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# Resistance-aware routing moves the critical nets to the upper layers (M7 use 15.9% -> 20.1%). Global route
# read the placement of top-place-16 at -229.4 ps before repair without it and -59.1 ps with it (top-place-17).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose -resistance_aware
# Detailed route stopped twice on this top (DRT-0255): with the SRAMs off
# the tracks at the tail table's pins, and with them on the tracks at the
# ring_clk pin, which stood half outside the die (top-route-2). Both are
# placed on the tracks and inside the die now. Detailed route stops after
# six passes (iterations 0 to 5), with its violations as they stand, so that
# the stage ends in bounded time; the ECO on the routed top takes the rest.
export DETAILED_ROUTE_END_ITERATION = 5
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl
export SETUP_SLACK_MARGIN = 0
# The drop is judged by sign-off with the bump pads as sources; the flow's own
# analysis, fed over every top strap, stops at the first cell off the grid.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
# The stage report took eight minutes after global route of the
# congested top; sign-off and the own scripts report the routed top instead.
export SKIP_REPORT_METRICS ?= 1

# ECO on the routed top (make top-eco-route), not taken by top-final
# The SRAMs and the long leaves of the tree get branches of their own
# (eco_clocks.tcl), and slew is repaired after hold and setup. Its detailed route
# may end with at most the routed database's own router markers, or the stage
# writes nothing.
export ECO_EDIT_TCL = $(TOP_FLOW)/eco_clocks.tcl
export ECO_REPAIR_DESIGN = 1
# Setup repair is bounded, since 160 iterations took 25 minutes.
export ECO_SETUP_ITERATIONS = 60
