SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME = ppb_slice
export DESIGN_NICKNAME = ppb_slice
export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/ppb_pkg.sv \
                       $(PROJECT_ROOT)/rtl/lib/ppb_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/lib/ppb_sram_64x256.sv \
                       $(PROJECT_ROOT)/rtl/lib/ppb_sram_256x64.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ppb_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# DONT_USE_CELLS must come from make's command line with DFFHQx4_ASAP7_75t_*
# added, because the platform sets it after this file. DFFHQx4 has no scan
# twin, and the scan swap stops on any flop that it can't replace.

# SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical, for the hand-off view alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export SLICE_UTILIZATION = 53
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/die_area.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/pdn_band.tcl
export SLICE_STRAP_PITCH = 5.4
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = {clk 8 0}
export SCAN_MAX_LENGTH = 800
export SCAN_AVOID_END = *.meta*
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl

# repair
# The scan enable tree came out of routing at 357 ps of slew against the
# 320 ps limit, so repair aims below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SLICE_MAX_FANOUT = 32

# placement
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/place_repair.tcl

# clock tree
export SLICE_SDC = $(PROJECT_ROOT)/constraints/ppb_slice.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/global_route.tcl

# abstract for the top
export SLICE_VIEW_SOURCE ?= 3_place
export SLICE_VIEWS_DIR ?= $(WORK_HOME)/views
