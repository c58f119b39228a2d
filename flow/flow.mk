# Layout stages

# Scripts that each stage reads, so that a stage reruns only for its own
FLOW_BASE := flow/lib/common.tcl flow/lib/asap7.tcl flow/$(LEVEL)/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_BASE) flow/lib/pins.tcl flow/lib/settings.tcl flow/lib/scan.tcl \
  flow/$(LEVEL)/floorplan.tcl flow/stages/floorplan.tcl
PLACE_SCRIPTS := $(FLOW_BASE) flow/lib/settings.tcl flow/lib/scan.tcl flow/stages/place.tcl
REPORT_SCRIPTS := $(FLOW_BASE) flow/lib/timing.tcl flow/stages/report.tcl
ABSTRACT_SCRIPTS := $(FLOW_BASE) flow/stages/abstract.tcl
OPENROAD ?= openroad
MODES := func25 func10

# The stages run on $(SDC), and each mode is reported on the placed design with its own files
MODE_SDC = $(or $(SDC_$(1)),constraints/$(LEVEL)_$(1).sdc constraints/$(LEVEL)_scan.sdc)
SDC_FILES := $(SDC) $(wildcard constraints/$(LEVEL)_*.sdc)

# The top is placed with the slice's abstract and timing view
SLICE_LEF := $(BUILD)/rxpcs_slice/abstract/rxpcs_slice.lef
SLICE_LIB := $(BUILD)/rxpcs_slice/abstract/rxpcs_slice.lib
BLOCK_LEFS := $(if $(filter rxpcs_top,$(LEVEL)),$(SLICE_LEF))
BLOCK_LIBS := $(if $(filter rxpcs_top,$(LEVEL)),$(SLICE_LIB))

LAYOUT_ENV = LEVEL='$(LEVEL)' FLOW_THREADS='$(THREADS)' CELL_LIBS='$(CELL_LIBS)' \
  MACRO_LIBS='$(MACRO_LIBS) $(BLOCK_LIBS)' LEFS='$(LEFS)' BLOCK_LEFS='$(BLOCK_LEFS)'
LAYOUT_ENV = LEVEL='$(LEVEL)' FLOW_THREADS='$(THREADS)' CELL_LIBS='$(CELL_LIBS)' \
  MACRO_LIBS='$(MACRO_LIBS) $(BLOCK_LIBS)' LEFS='$(LEFS)' BLOCK_LEFS='$(BLOCK_LEFS)'
LAYOUT_STAMP = $(shell $(PNR) --version | head -n 1) $(CELL_LIBS) $(MACRO_LIBS) $(LEFS) $(THREADS)

.PHONY: floorplan place place-report pictures abstract floorplan-check place-check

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

# Abstract and slow-corner timing view of the placed slice for the top
ifeq ($(LEVEL),rxpcs_slice)
abstract: $(SLICE_LEF)

$(OUT)/abstract.sha256: $(OUT)/place/place.odb $(SDC_FILES) $(ABSTRACT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_STAMP))

$(SLICE_LEF): $(OUT)/abstract.sha256
	@echo "layout: abstract of $(LEVEL)"
	$(call run_layout,abstract,$(@D),$(OUT)/place/place.odb,$(SDC))

$(SLICE_LIB): $(SLICE_LEF)
else
$(SLICE_LEF): FORCE
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LEVEL=rxpcs_slice abstract

$(SLICE_LIB): $(SLICE_LEF)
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
