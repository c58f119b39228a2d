# Layout stages

# Scripts that each stage reads, so that a stage reruns only for its own
FLOW_BASE := flow/lib/common.tcl flow/lib/asap7.tcl flow/$(LEVEL)/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_BASE) flow/lib/pins.tcl flow/lib/settings.tcl flow/lib/scan.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/stages/floorplan.tcl
PLACE_SCRIPTS := $(FLOW_BASE) flow/lib/settings.tcl flow/lib/scan.tcl flow/stages/place.tcl
REPORT_SCRIPTS := $(FLOW_BASE) flow/lib/timing.tcl flow/stages/report.tcl
OPENROAD ?= openroad
MODES := func25 func10

# The stages run on $(SDC), and each mode is reported on the placed design with its own files
MODE_SDC = $(or $(SDC_$(1)),constraints/$(LEVEL)_$(1).sdc constraints/$(LEVEL)_scan.sdc)
SDC_FILES := $(SDC) $(wildcard constraints/$(LEVEL)_*.sdc)

# The top is placed with the routed slice's abstract and slow timing view
SLICE_VIEW_DIR := $(BUILD)/rxpcs_slice/abstract
SLICE_LEF := $(SLICE_VIEW_DIR)/rxpcs_slice.lef
SLICE_LIB := $(SLICE_VIEW_DIR)/rxpcs_slice_slow.lib
BLOCK_LEFS := $(if $(filter rxpcs_top,$(LEVEL)),$(SLICE_LEF))
SLICE_FAST_LIB := $(SLICE_VIEW_DIR)/rxpcs_slice_fast.lib
BLOCK_LIBS := $(if $(filter rxpcs_top,$(LEVEL)),$(SLICE_LIB))
FAST_BLOCK_LIBS := $(if $(filter rxpcs_top,$(LEVEL)),$(SLICE_FAST_LIB))
SLICE_GDS := $(BUILD)/rxpcs_slice/final/final.gds

LAYOUT_ENV = LEVEL='$(LEVEL)' FLOW_THREADS='$(THREADS)' CELL_LIBS='$(CELL_LIBS)' \
  MACRO_LIBS='$(MACRO_LIBS) $(BLOCK_LIBS)' LEFS='$(LEFS)' BLOCK_LEFS='$(BLOCK_LEFS)'
LAYOUT_STAMP = $(shell $(PNR) --version | head -n 1) $(CELL_LIBS) $(MACRO_LIBS) $(LEFS) $(THREADS)

.PHONY: floorplan place place-report pictures floorplan-check place-check

floorplan: $(OUT)/floorplan/floorplan.odb

place: $(OUT)/place/place.odb

place-report: $(foreach mode,$(MODES),$(OUT)/place/reports/timing_$(mode).txt)

pictures: $(OUT)/pictures/floorplan.png $(OUT)/pictures/place.png

# Floorplan: outline, macros, pins, taps, grid and scan flops
$(OUT)/floorplan.sha256: $(SYNTH_DIR)/synth.v $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(BLOCK_LEFS) $(BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP))

$(OUT)/floorplan/floorplan.odb: $(OUT)/floorplan.sha256
	@echo "layout: floorplan of $(LEVEL)"
	$(call run_layout,floorplan,$(@D),$(SYNTH_DIR)/synth.v,$(SDC))

$(OUT)/floorplan/floorplan.def $(OUT)/floorplan/settings.json: $(OUT)/floorplan/floorplan.odb

# Placement: global, chains, repair and legalization
$(OUT)/place.sha256: $(OUT)/floorplan/floorplan.odb $(SDC_FILES) $(PLACE_SCRIPTS) $(BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP))

$(OUT)/place/place.odb: $(OUT)/place.sha256
	@echo "layout: placement of $(LEVEL)"
	$(call run_layout,place,$(@D),$(OUT)/floorplan/floorplan.odb,$(SDC))

$(OUT)/place/place.def $(OUT)/place/place.v $(OUT)/place/scan_chains.json: $(OUT)/place/place.odb

# Placed timing of each mode at the slow corner
define place_report
$(OUT)/report_$(1).sha256: $(OUT)/place/place.odb $(SDC_FILES) $(call MODE_SDC,$(1)) $(REPORT_SCRIPTS) $(BLOCK_LIBS) FORCE
	$$(call stamp,$$(LAYOUT_STAMP))

$(OUT)/place/reports/timing_$(1).txt: $(OUT)/report_$(1).sha256
	@echo "layout: placed timing of $(LEVEL) in $(1)"
	$$(call run_layout,report,$(OUT)/place,$(OUT)/place/place.odb,$(call MODE_SDC,$(1)),MODE=$(1))
endef

$(foreach mode,$(MODES),$(eval $(call place_report,$(mode))))

# Pictures of each stage
define picture
$(OUT)/pictures/$(1).png: $(OUT)/$(1)/$(1).def scripts/picture.tcl
	@echo "layout: picture of $(LEVEL) after $(1)"
	@mkdir -p $$(@D)
	@env QT_QPA_PLATFORM=offscreen PICTURE_DEF='$$<' PICTURE_PNG='$$@' PICTURE_LEFS='$(LEFS) $(BLOCK_LEFS)' \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/picture.tcl > $$(@D)/$(1).log 2>&1 \
	  || { tail -n 20 $$(@D)/$(1).log; exit 1; }
	@grep -h '^picture:' $$(@D)/$(1).log
endef

$(eval $(call picture,floorplan))
$(eval $(call picture,place))

# Floorplan and scan targets on the placed design
floorplan-check: $(OUT)/place/place.def $(OUT)/floorplan/settings.json $(OUT)/place/scan_chains.json
	python3 scripts/check_floorplan.py --def $(OUT)/place/place.def \
	  --settings $(OUT)/floorplan/settings.json --chains $(OUT)/place/scan_chains.json

# Abstract and timing views of the routed slice for the top: see the views target below
ifneq ($(LEVEL),rxpcs_slice)
$(SLICE_LEF): FORCE
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LEVEL=rxpcs_slice views

$(SLICE_LIB) $(SLICE_FAST_LIB): $(SLICE_LEF)

$(SLICE_GDS): FORCE
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LEVEL=rxpcs_slice gds
endif

# Constraints, legality and supplies of the placed design
CHECK_SCRIPTS := $(FLOW_BASE) flow/stages/check.tcl

place-check: $(OUT)/place/check.txt

$(OUT)/place-check.sha256: $(OUT)/place/place.odb $(SDC_FILES) $(CHECK_SCRIPTS) $(BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP))

$(OUT)/place/check.txt: $(OUT)/place-check.sha256
	@echo "layout: placement checks of $(LEVEL)"
	$(call run_layout,check,$(OUT)/place,$(OUT)/place/place.odb,$(SDC))
	@grep -h '^flow: checks' $(OUT)/place/check.log > $@

# Cell views of the other corners: fast for hold repair, all three for the slice's timing views
CORNER_LIBS_slow := $(CELL_LIBS)
CORNER_LIBS_typical := $(subst _SS_,_TT_,$(CELL_LIBS))
CORNER_LIBS_fast := $(subst _SS_,_FF_,$(CELL_LIBS))
CORNERS_ENV = FAST_LIBS='$(CORNER_LIBS_fast)' FAST_MACRO_LIBS='$(MACRO_LIBS) $(FAST_BLOCK_LIBS)'

CTS_SCRIPTS := $(FLOW_BASE) flow/lib/timing.tcl flow/$(LEVEL)/clock.tcl flow/$(LEVEL)/eco.tcl flow/stages/cts.tcl

.PHONY: cts route final gds views abstract

cts: $(OUT)/cts/cts.odb

# Clock tree: trees, constraints on the built tree, setup and hold repair
# CTS_ARGS, extra options of the tree builder, comes from the make include of the tools.
$(OUT)/cts.sha256: $(OUT)/place/place.odb $(SDC_FILES) $(CTS_SCRIPTS) $(BLOCK_LIBS) $(FAST_BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP) $(CORNER_LIBS_fast)$(if $(CTS_ARGS), $(CTS_ARGS)))

$(OUT)/cts/cts.odb: $(OUT)/cts.sha256
	@echo "layout: clock tree of $(LEVEL)"
	$(call run_layout,cts,$(@D),$(OUT)/place/place.odb,$(SDC),$(CORNERS_ENV) CTS_ARGS='$(CTS_ARGS)')

$(OUT)/cts/cts.def: $(OUT)/cts/cts.odb

# Routing: global routes, repair, antennas and detailed routes
ROUTE_SCRIPTS := $(FLOW_BASE) flow/lib/timing.tcl flow/$(LEVEL)/eco.tcl flow/stages/route.tcl

route: $(OUT)/route/route.odb

$(OUT)/route.sha256: $(OUT)/cts/cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS) $(BLOCK_LIBS) $(FAST_BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP) $(CORNER_LIBS_fast))

$(OUT)/route/route.odb: $(OUT)/route.sha256
	@echo "layout: routing of $(LEVEL)"
	$(call run_layout,route,$(@D),$(OUT)/cts/cts.odb,$(SDC),$(CORNERS_ENV))

$(OUT)/route/route.def: $(OUT)/route/route.odb

# Timing ECO on the routed top: extraction in a session of its own, then hold and setup repair on
# the extracted routes and detailed routing of the nets that changed
ECO_STAGE ?= eco
ECO_SCRIPTS := $(FLOW_BASE) flow/lib/timing.tcl flow/$(LEVEL)/$(ECO_STAGE).tcl flow/stages/extract.tcl \
  flow/stages/$(ECO_STAGE).tcl
ROUTED := $(if $(filter rxpcs_top,$(LEVEL)),$(OUT)/eco/eco.odb,$(OUT)/route/route.odb)
ECO_INPUT ?= $(OUT)/route/route.odb

.PHONY: eco

eco: $(OUT)/eco/eco.odb

$(OUT)/eco.sha256: $(ECO_INPUT) $(SDC_FILES) $(ECO_SCRIPTS) $(BLOCK_LIBS) $(FAST_BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP) $(CORNER_LIBS_fast))

$(OUT)/eco/route.spef: $(OUT)/eco.sha256
	@echo "layout: extraction of the routed $(LEVEL)"
	$(call run_layout,extract,$(@D),$(ECO_INPUT),$(SDC))

$(OUT)/eco/eco.odb: $(OUT)/eco/route.spef
	@echo "layout: timing ECO of $(LEVEL)"
	$(call run_layout,$(ECO_STAGE),$(@D),$(ECO_INPUT),$(SDC),$(CORNERS_ENV))

# Final: fillers, database, DEF, netlist and parasitics, and the GDS
FINAL_SCRIPTS := $(FLOW_BASE) flow/lib/timing.tcl flow/stages/final.tcl

final: $(OUT)/final/final.def $(OUT)/final/final.gds

$(OUT)/final.sha256: $(ROUTED) $(SDC_FILES) $(FINAL_SCRIPTS) $(BLOCK_LIBS) $(FAST_BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP) $(CORNER_LIBS_fast))

$(OUT)/final/final.odb: $(OUT)/final.sha256
	@echo "layout: final database of $(LEVEL)"
	$(call run_layout,final,$(@D),$(ROUTED),$(SDC),$(CORNERS_ENV))

$(OUT)/final/final.def $(OUT)/final/final.v $(OUT)/final/final.spef: $(OUT)/final/final.odb

# GDS: the kit's cell layouts merged into the final DEF
KLAYOUT ?= klayout
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_GDS := $(wildcard $(PLATFORM)/gds/*.gds)

# The top merges the routed slice, and keeps the SRAMs as black boxes
BLOCK_GDS := $(if $(filter rxpcs_top,$(LEVEL)),$(SLICE_GDS))
BLACK_BOXES := $(if $(filter rxpcs_top,$(LEVEL)),fakeram_256x128 fakeram7_64x256)

gds: $(OUT)/final/final.gds

# The rule hangs on the database, since make can't tell that a DEF without a recipe of its own is new
$(OUT)/final/final.gds: $(OUT)/final/final.odb scripts/gds_merge.py $(BLOCK_GDS)
	@echo "layout: GDS of $(LEVEL)"
	@$(KLAYOUT) -zz -rd design=$(TOP) -rd def_file=$(OUT)/final/final.def -rd tech_file=$(KLAYOUT_TECH) \
	  -rd lef_files='$(LEFS) $(BLOCK_LEFS)' -rd cell_gds='$(CELL_GDS) $(BLOCK_GDS)' \
	  -rd black_boxes='$(BLACK_BOXES)' -rd gds_file=$@.tmp \
	  -r scripts/gds_merge.py > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	@mv -f $@.tmp $@
	@grep -h '^gds:' $(@D)/gds.log

# Views of the routed slice for the top: the abstract and one timing view a corner, each corner in a
# session of its own
ifeq ($(LEVEL),rxpcs_slice)
VIEWS_SCRIPTS := $(FLOW_BASE) flow/stages/views.tcl
VIEWS_SDC := constraints/$(LEVEL)_views.sdc
VIEW_CORNERS := slow typical fast

views: $(SLICE_LEF) $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEW_DIR)/rxpcs_slice_$(corner).lib)

abstract: views

define corner_view
$(OUT)/views_$(1).sha256: $(OUT)/final/final.odb $(OUT)/final/final.spef $(SDC_FILES) $(VIEWS_SCRIPTS) FORCE
	$$(call stamp,$$(LAYOUT_STAMP) $(CORNER_LIBS_$(1)))

$(SLICE_VIEW_DIR)/rxpcs_slice_$(1).lib: $(OUT)/views_$(1).sha256
	@echo "layout: $(1) timing view of $(LEVEL)"
	$$(call run_layout,views,$$(@D),$(OUT)/final/final.odb,$(VIEWS_SDC),CORNER=$(1) CORNER_LIBS='$(CORNER_LIBS_$(1))' SPEF=$(OUT)/final/final.spef)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(corner))))

$(SLICE_LEF): $(SLICE_VIEW_DIR)/rxpcs_slice_slow.lib
endif

# Picture of the routed design
$(eval $(call picture,final))

pictures: $(OUT)/pictures/final.png
