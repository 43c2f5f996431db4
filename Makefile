SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT := $(abspath .)
BUILD := build
THREADS ?= 4
ROUTE_THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

RTL_FILES := rtl/ppb_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := $(sort $(wildcard sim/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv))
TB_FILES := $(sort $(wildcard tb/*.sv))
BENCH_RUNS := workload single_flow random half core_reset ring_reset headers wakeup collide drain_refill disable_busy late_engine

.PHONY: FORCE all test signoff check-rtl mutants sim model vectors early floorplan-check-slice floorplan-check-top \
        slice-synth slice-place slice-views slice-cts slice-grt slice-route slice-eco-route slice-final slice-views-final slice-picture top-picture \
        top-synth top-place top-cts top-eco top-grt top-route top-eco-route top-eco-split top-eco-vt top-final top-views handoff bump-sources clean

all: top-views handoff

# reference model and test vectors
vectors: tests/cases/rewrite_vectors.hex

tests/cases/rewrite_vectors.hex: model/ppb_model.py
	$(PYTHON) model/ppb_model.py vectors $@

# murphi models, outside CI
# the pipeline idles in place, so only a state with no successor is a deadlock
RUMUR_FLAGS_ppb_pipeline := --deadlock-detection stuck
MURPHI_MODELS := $(basename $(notdir $(wildcard model/murphi/*.m)))

model: $(addprefix $(BUILD)/model/,$(addsuffix .log,$(MURPHI_MODELS)))

$(BUILD)/model/%.log: model/murphi/%.m
	@mkdir -p $(BUILD)/model
	rumur --threads 4 $(RUMUR_FLAGS_$*) $< -o $(BUILD)/model/$*.c
	cc -O2 -mcx16 -o $(BUILD)/model/$* $(BUILD)/model/$*.c -lpthread
	timeout 300 $(BUILD)/model/$* | tee $@.tmp
	@mv $@.tmp $@

# own quick simulation of every bench run
$(BUILD)/sim/Vppb_tb: $(RTL_FILES) $(SIM_MODELS) $(TB_FILES)
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module ppb_tb \
	  -Mdir $(BUILD)/sim $(RTL_FILES) $(SIM_MODELS) $(TB_FILES) -o Vppb_tb >$(BUILD)/sim/build.log 2>&1

sim: $(BUILD)/sim/Vppb_tb
	@for run in $(BENCH_RUNS); do \
	  printf '%-14s ' $$run; \
	  $(BUILD)/sim/Vppb_tb +test=$$run +period_ns=0.909 >$(BUILD)/sim/$$run.log 2>&1; \
	  tail -n 1 $(BUILD)/sim/$$run.log; \
	done

# sign-off of the sources
check-rtl:
	$(SIGNOFF) run signoff/ppb_top.toml --only lock,design,bench --out $(BUILD)/signoff/ppb_top.rtl
	$(SIGNOFF) run signoff/ppb_slice.toml --only lock,design,bench --out $(BUILD)/signoff/ppb_slice.rtl

mutants:
	$(SIGNOFF) run signoff/ppb_top.toml --only mutants --out $(BUILD)/signoff/ppb_top.mutants

# physical flow (ORFS), one work folder per level
FLOW_HOME ?= /opt/orfs/flow
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(THREADS) FLOW_VARIANT=base DONT_USE_CELLS="$(DONT_USE)"
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ppb_slice/config.mk WORK_HOME=$(ROOT)/$(BUILD)/ppb_slice
SLICE_RESULTS := $(BUILD)/ppb_slice/results/asap7/ppb_slice/base
TOP_RESULTS := $(BUILD)/ppb_top/results/asap7/ppb_top/base

SLICE_EARLY_SOURCE ?= 5_1_grt
SLICE_EARLY_VIEWS := $(ROOT)/$(BUILD)/ppb_slice/views_early
SLICE_FINAL_VIEWS := $(ROOT)/$(BUILD)/ppb_slice/views
TOP_FLOW_EARLY = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ppb_top/config.mk WORK_HOME=$(ROOT)/$(BUILD)/ppb_top SLICE_VIEWS=$(SLICE_EARLY_VIEWS)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/ppb_top/config.mk WORK_HOME=$(ROOT)/$(BUILD)/ppb_top SLICE_VIEWS=$(SLICE_FINAL_VIEWS)
SLICE_VIEW_RUN = env -u SIGNOFF_MODE $(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/ppb_slice/views.tcl

slice-synth:
	$(SLICE_FLOW) synth

slice-place:
	$(SLICE_FLOW) place

slice-cts: slice-place
	$(SLICE_FLOW) NUM_CORES=$(ROUTE_THREADS) cts

slice-grt: slice-place
	$(SLICE_FLOW) NUM_CORES=$(ROUTE_THREADS) grt

slice-route: slice-grt
	$(SLICE_FLOW) NUM_CORES=$(ROUTE_THREADS) route

# ECO on the routed database (flow/common/eco_route.tcl), once for each
# detailed route: the slice's final stages take it only when it is named
SLICE_ECO_ROUTE_RUN = $(SLICE_FLOW) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

slice-eco-route: slice-route
	if [ ! -f $(SLICE_RESULTS)/5_route_pre_eco.odb ] || [ $(SLICE_RESULTS)/5_route_pre_eco.odb -ot $(SLICE_RESULTS)/5_3_fillcell.odb ]; then \
	  $(SLICE_ECO_ROUTE_RUN); \
	fi

slice-final: $(SLICE_RESULTS)/6_final.odb

# views written one corner a session, so the fast view keeps its own clock to output
# The views are files made from the slice's database, so that naming a top stage on a built tree
# leaves them, and the top's synthesis that reads them, as they are. The database rule always asks
# the flow, which redoes a stage only when its own inputs are newer.
SLICE_EARLY_ODB := $(SLICE_RESULTS)/$(SLICE_EARLY_SOURCE).odb
SLICE_EARLY_LIBS := $(SLICE_EARLY_VIEWS)/ppb_slice_slow.lib $(SLICE_EARLY_VIEWS)/ppb_slice_fast.lib
SLICE_FINAL_LIBS := $(SLICE_FINAL_VIEWS)/ppb_slice_slow.lib $(SLICE_FINAL_VIEWS)/ppb_slice_fast.lib
SLICE_TYPICAL_LIB := $(SLICE_FINAL_VIEWS)/ppb_slice_typical.lib
SLICE_MODES := func shift
SLICE_MODE_SDCS := $(SLICE_MODES:%=$(SLICE_FINAL_VIEWS)/ppb_slice_%.sdc)

$(SLICE_RESULTS)/3_place.odb: FORCE
	$(SLICE_FLOW) place

$(SLICE_RESULTS)/5_1_grt.odb: FORCE
	$(SLICE_FLOW) NUM_CORES=$(ROUTE_THREADS) grt

# The flow's finish target merges the GDS every time it is named, and the merge then meets the
# abstract that the views wrote beside it, so the GDS is merged only when it is older than the DEF.
SLICE_LOGS := $(BUILD)/ppb_slice/logs/asap7/ppb_slice/base

$(SLICE_RESULTS)/6_final.odb: FORCE
	$(SLICE_FLOW) NUM_CORES=$(ROUTE_THREADS) $(ROOT)/$(SLICE_LOGS)/6_report.log $(ROOT)/$(SLICE_RESULTS)/6_final.v
	if [ ! -f $(SLICE_RESULTS)/6_final.gds ] || [ $(SLICE_RESULTS)/6_final.gds -ot $(SLICE_RESULTS)/6_final.def ]; then \
	  $(SLICE_FLOW) do-gds; \
	fi

$(SLICE_EARLY_LIBS) &: $(SLICE_EARLY_ODB) flow/ppb_slice/views.tcl
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_early_slow CORNERS=slow SLICE_VIEW_SOURCE=$(SLICE_EARLY_SOURCE) SLICE_VIEWS_DIR=$(SLICE_EARLY_VIEWS)
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_early_fast CORNERS=fast SLICE_VIEW_SOURCE=$(SLICE_EARLY_SOURCE) SLICE_VIEWS_DIR=$(SLICE_EARLY_VIEWS)

slice-views: $(SLICE_EARLY_LIBS)

FORCE:

# the slice's GDS for the top's merge, with the kit's cells left to the kit's GDS
PYTHON_EXE ?= python3
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The view script is an order-only prerequisite of the slow and fast views, the abstract and the GDS.
# Every stage of the top depends on these files, so rewriting them after an edit to the script would
# start the top's layout again from synthesis. They are written again when they are missing or older
# than the routed slice.
$(SLICE_FINAL_LIBS) $(SLICE_FINAL_VIEWS)/ppb_slice.gds &: $(SLICE_RESULTS)/6_final.odb scripts/gds_strip_library.py | flow/ppb_slice/views.tcl
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_final_slow CORNERS=slow SLICE_VIEW_SOURCE=6_final SLICE_VIEWS_DIR=$(SLICE_FINAL_VIEWS)
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_final_fast CORNERS=fast SLICE_VIEW_SOURCE=6_final SLICE_VIEWS_DIR=$(SLICE_FINAL_VIEWS)
	$(PYTHON_EXE) scripts/gds_strip_library.py $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL_VIEWS)/ppb_slice.gds \
	  --top ppb_slice --library $(KIT_GDS)

# The abstract: the slow session writes the whole-layer and the exact abstracts, and the pin band
# of the exact one is put into the whole-layer one here, so that an edit to that step rewrites the
# abstract alone (the same step as in the view script, on the same files).
$(SLICE_FINAL_VIEWS)/ppb_slice.lef: $(SLICE_FINAL_LIBS) scripts/abstract_edge.py
	python3 scripts/abstract_edge.py $(SLICE_RESULTS)/6_final_occupied.lef $(SLICE_RESULTS)/6_final_exact.lef $@ --layers M6

# typical view and constraints of each mode, read by no stage of the top's layout
$(SLICE_TYPICAL_LIB): $(SLICE_RESULTS)/6_final.odb flow/ppb_slice/views.tcl
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_final_typical CORNERS=typical SLICE_VIEW_SOURCE=6_final SLICE_VIEWS_DIR=$(SLICE_FINAL_VIEWS)

$(SLICE_MODE_SDCS): $(SLICE_FINAL_VIEWS)/ppb_slice_%.sdc: $(SLICE_RESULTS)/6_final.odb flow/ppb_slice/views.tcl constraints/ppb_slice.sdc
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_final_sdc_$* VIEW_SDC_MODE=$* SLICE_VIEW_SOURCE=6_final SLICE_VIEWS_DIR=$(SLICE_FINAL_VIEWS)

slice-views-final: $(SLICE_FINAL_LIBS) $(SLICE_FINAL_VIEWS)/ppb_slice.gds $(SLICE_FINAL_VIEWS)/ppb_slice.lef

slice-picture: slice-final
	$(SLICE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/ppb_slice/picture.tcl RUN_LOG_NAME_STEM=picture_final SLICE_VIEW_SOURCE=6_final

# The top is synthesized, placed and given its tree against the routed slice's views, so that its
# registers are clocked in step with the slices' (the early views' insertion delay differs). Naming
# SLICE_EARLY_SOURCE on the command line, as the landing checks do, takes the early views instead.
ifeq ($(origin SLICE_EARLY_SOURCE),command line)
TOP_FLOW_FRONT = $(TOP_FLOW_EARLY)
TOP_FRONT_VIEWS = $(SLICE_EARLY_LIBS)
else
TOP_FLOW_FRONT = $(TOP_FLOW)
TOP_FRONT_VIEWS = $(SLICE_FINAL_LIBS) $(SLICE_FINAL_VIEWS)/ppb_slice.gds
endif

top-synth: $(TOP_FRONT_VIEWS)
	$(TOP_FLOW_FRONT) synth

top-place: top-synth
	$(TOP_FLOW_FRONT) place

top-cts: top-place
	$(TOP_FLOW_FRONT) cts

# ECO on the tree database, in place (flow/ppb_top/eco_tree.tcl): the grid built
# again, each SRAM that the tree left late on a clock buffer of its own, spread
# clock leaves split, and the cells of crowded windows spread
top-eco: top-cts slice-views-final
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/ppb_top/eco_tree.tcl RUN_LOG_NAME_STEM=4_2_eco

# from global route on, the stages are run by name against the routed
# slice's views, since their timestamps are newer than the top's synthesis
top-grt: top-eco
	$(TOP_FLOW) NUM_CORES=$(ROUTE_THREADS) do-5_1_grt
	$(TOP_FLOW) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(ROOT)/flow/ppb_top/grt_repair.tcl RUN_LOG_NAME_STEM=5_1_grt_repair

top-route: top-grt
	$(TOP_FLOW) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The ECO on the routed top (flow/common/eco_route.tcl with flow/ppb_top/eco_clocks.tcl): clock
# branches, hold, setup and slew repair, rerouted in place, once for each detailed route. A routed
# top is taken as it stands, and only a missing one is routed by the stages named in top-route.
# top-final does not take it: both of its runs that wrote a database missed setup and hold by more
# than top-route-12 does (top-eco-2).
TOP_ECO_HOLD_MARGIN ?= 2
TOP_ECO_ROUTE_RUN = $(TOP_FLOW) NUM_CORES=$(ROUTE_THREADS) HOLD_SLACK_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  run RUN_SCRIPT=$(ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route

$(TOP_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory top-route

top-eco-route: $(TOP_RESULTS)/5_route.odb
	if [ ! -f $(TOP_RESULTS)/5_route_pre_eco.odb ] || [ $(TOP_RESULTS)/5_route_pre_eco.odb -ot $(TOP_RESULTS)/5_3_fillcell.odb ]; then \
	  $(TOP_ECO_ROUTE_RUN); \
	fi

# Net splits on the routed top (flow/common/eco_route.tcl with flow/ppb_top/eco_split.tcl): each
# signal net with eight or more sinks, four of them over the slew limit, gets a second driver for
# its far half, rerouted in place; timing repair is left to the threshold-voltage ECO. top-final
# does not take it: on top-route-13 its detailed route stopped at a pin without access point on an
# untouched net (DRT-1231, top-eco-3). It writes nothing if its route ends with more router
# markers than the routed database had.
TOP_ECO_SPLIT_ITERATIONS ?= 3
TOP_ECO_SPLIT_RUN = $(TOP_FLOW) NUM_CORES=$(ROUTE_THREADS) ECO_EDIT_TCL=$(ROOT)/flow/ppb_top/eco_split.tcl \
  ECO_REPAIR_DESIGN=0 ECO_SETUP_ITERATIONS=0 ECO_REPAIR_HOLD=0 DETAILED_ROUTE_END_ITERATION=$(TOP_ECO_SPLIT_ITERATIONS) \
  run RUN_SCRIPT=$(ROOT)/flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_split

top-eco-split: $(TOP_RESULTS)/5_route.odb
	if [ ! -f $(TOP_RESULTS)/5_route_pre_eco.odb ] || [ $(TOP_RESULTS)/5_route_pre_eco.odb -ot $(TOP_RESULTS)/5_3_fillcell.odb ]; then \
	  $(TOP_ECO_SPLIT_RUN); \
	fi

# The threshold-voltage ECO on the routed top (flow/ppb_top/eco_vt.tcl): the drivers of nets near
# the slew limit in SLVT, and one cell of each path near the hold limit one flavour slower. No cell
# moves and no wire is routed again. It runs once for each detailed route, marked in the database.
TOP_ECO_VT_RUN = $(TOP_FLOW) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(ROOT)/flow/ppb_top/eco_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_vt

top-eco-vt: $(TOP_RESULTS)/5_route.odb
	$(TOP_ECO_VT_RUN)

top-final: top-route
	$(TOP_ECO_VT_RUN)
	$(TOP_FLOW) NUM_CORES=$(ROUTE_THREADS) do-finish do-gds

top-picture: top-final
	$(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/ppb_top/picture.tcl RUN_LOG_NAME_STEM=picture_final TOP_PICTURE_SOURCE=6_final

# hand-off views of the top, one corner a session
TOP_VIEWS := $(ROOT)/$(BUILD)/ppb_top/views
TOP_VIEW_RUN = env -u SIGNOFF_MODE $(TOP_FLOW) run RUN_SCRIPT=$(ROOT)/flow/ppb_top/views.tcl TOP_VIEWS_DIR=$(TOP_VIEWS)
TOP_VIEW_LIBS := $(TOP_VIEWS)/ppb_top_slow.lib $(TOP_VIEWS)/ppb_top_fast.lib
TOP_TYPICAL_LIB := $(TOP_VIEWS)/ppb_top_typical.lib
TOP_MODES := func func_half shift
TOP_MODE_SDCS := $(TOP_MODES:%=$(TOP_VIEWS)/ppb_top_%.sdc)

# A routed top is taken as it stands. Only a missing one is made, by the stages named in top-final.
$(TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory top-final

$(TOP_VIEW_LIBS) $(TOP_VIEWS)/ppb_top.lef &: $(TOP_RESULTS)/6_final.odb $(SLICE_FINAL_LIBS) flow/ppb_top/views.tcl
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_slow CORNERS=slow
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_fast CORNERS=fast

$(TOP_TYPICAL_LIB): $(TOP_RESULTS)/6_final.odb $(SLICE_TYPICAL_LIB) flow/ppb_top/views.tcl
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_typical CORNERS=typical

$(TOP_MODE_SDCS): $(TOP_VIEWS)/ppb_top_%.sdc: $(TOP_RESULTS)/6_final.odb $(SLICE_FINAL_LIBS) flow/ppb_top/views.tcl constraints/ppb_top.sdc
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_sdc_$* VIEW_SDC_MODE=$*

# The views follow the routed top as it stands (a missing one is made by top-final's stages), so that
# `make all` and `make signoff` on a routed build do not route it again.
top-views: $(TOP_RESULTS)/6_final.odb $(TOP_VIEW_LIBS) $(TOP_VIEWS)/ppb_top.lef $(TOP_TYPICAL_LIB) $(TOP_MODE_SDCS)

# hand-off of both levels, copied from the routed databases' results and the views
HANDOFF := $(BUILD)/handoff

handoff: $(SLICE_RESULTS)/6_final.odb $(SLICE_FINAL_LIBS) $(SLICE_TYPICAL_LIB) $(SLICE_FINAL_VIEWS)/ppb_slice.lef $(SLICE_MODE_SDCS) \
         $(TOP_RESULTS)/6_final.odb $(TOP_VIEW_LIBS) $(TOP_TYPICAL_LIB) $(TOP_VIEWS)/ppb_top.lef $(TOP_MODE_SDCS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/ppb_slice $(HANDOFF)/ppb_top
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/ppb_slice/ppb_slice.gds
	cp $(SLICE_RESULTS)/6_final.v $(HANDOFF)/ppb_slice/ppb_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(HANDOFF)/ppb_slice/ppb_slice.spef
	cp $(SLICE_FINAL_VIEWS)/ppb_slice.lef $(SLICE_FINAL_LIBS) $(SLICE_TYPICAL_LIB) $(SLICE_MODE_SDCS) $(HANDOFF)/ppb_slice/
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/ppb_top/ppb_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/ppb_top/ppb_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/ppb_top/ppb_top.spef
	cp $(TOP_VIEWS)/ppb_top.lef $(TOP_VIEW_LIBS) $(TOP_TYPICAL_LIB) $(TOP_MODE_SDCS) $(HANDOFF)/ppb_top/
	cp -r upf $(HANDOFF)/ppb_top/

# IR sources of the top at its bump pads, from the floorplan's power grid
bump-sources: $(TOP_RESULTS)/2_floorplan.odb
	openroad -python -no_splash -exit scripts/bump_sources.py $< signoff/ppb_top.bumps.toml

floorplan-check-slice:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(SLICE_RESULTS)/3_place.odb

floorplan-check-top:
	python3 scripts/check_top_floorplan.py $(TOP_RESULTS)/3_place.odb

early:
	$(SIGNOFF) run signoff/ppb_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(BUILD)/signoff/ppb_slice.early
	$(SIGNOFF) run signoff/ppb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff/ppb_top.early

test:
	scripts/run_tests.sh

# every level from a clean checkout to GDS, then the whole sign-off and the own checks
signoff: all
	scripts/run_signoff.sh

clean:
	rm -rf $(BUILD)/sim $(BUILD)/model
