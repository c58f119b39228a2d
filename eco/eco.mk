# Release 1.1: functional ECO of the routed top
# The Makefile no longer includes this file: release 1.3's top is laid out from its own RTL, which
# holds these patches. The rules run at commit 55af12e, where the Makefile includes them.

ECO1_OUT := $(BUILD)/rxpcs_top_eco1
ECO1_SOURCES := $(ECO1_OUT)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_MAKE := $(MAKE) --no-print-directory LEVEL=rxpcs_top VARIANT=eco1

.PHONY: eco-sources eco1 eco1-synth eco1-bench eco1-mutants

# Copy the sources of both levels and the testbench, and apply the patches to the copy
$(ECO1_OUT)/sources.sha256: $(wildcard rtl/*.sv) tb/rxpcs_tb.sv tb/rxpcs_tb_pkg.sv $(ECO1_PATCHES) FORCE
	$(call stamp,patch -p1)

$(ECO1_SOURCES)/patched.txt: $(ECO1_OUT)/sources.sha256
	@echo "eco: patching a copy of the sources with $(ECO1_PATCHES)"
	@rm -rf $(ECO1_SOURCES) && mkdir -p $(ECO1_SOURCES)/tb
	@cp -r rtl $(ECO1_SOURCES)/rtl
	@cp tb/rxpcs_tb.sv tb/rxpcs_tb_pkg.sv $(ECO1_SOURCES)/tb/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SOURCES) --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done > $@.tmp
	@mv -f $@.tmp $@

eco-sources: $(ECO1_SOURCES)/patched.txt

# Sign-off checks of the patched sources that need no layout
eco1-bench: eco-sources
	signoff run signoff/rxpcs_top_eco1.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/rxpcs_top_eco1.bench

eco1-mutants: eco-sources
	signoff run signoff/rxpcs_top_eco1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/rxpcs_top_eco1.mutants

# The patched top, from synthesis to GDS
eco1-synth: eco-sources
	@$(ECO1_MAKE) synth

eco1: eco-sources
	@$(ECO1_MAKE) final gds

ifeq ($(OUT),$(ECO1_OUT))
$(RTL): $(ECO1_SOURCES)/patched.txt ;

# Start from release 1.0's routed top, as its own rules build it
ECO1_START := $(BUILD)/rxpcs_top/final/final.odb

$(ECO1_START): FORCE
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LEVEL=rxpcs_top VARIANT= final

# List the registers whose next state the patch changes, from the two synthesized netlists
ECO1_BASE_NETLIST := $(BUILD)/rxpcs_top/synth/synth.v

$(ECO1_BASE_NETLIST): FORCE
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory LEVEL=rxpcs_top VARIANT= synth

# The plan also finds each word's terms in release 1.0's routed netlist, which the ECO changes
ECO1_ROUTED := $(BUILD)/rxpcs_top/final/final.v

$(ECO1_ROUTED): $(ECO1_START) ;

$(OUT)/plan.sha256: $(ECO1_BASE_NETLIST) $(SYNTH_DIR)/synth.v $(ECO1_ROUTED) scripts/eco_plan.py FORCE
	$(call stamp,$(CELL_LIBS) $(DONT_USE))

$(OUT)/plan/plan.json: $(OUT)/plan.sha256
	@mkdir -p $(@D)
	@python3 scripts/eco_plan.py --before $(ECO1_BASE_NETLIST) --after $(SYNTH_DIR)/synth.v --routed $(ECO1_ROUTED) \
	  --liberty $(CELL_LIBS) --dont-use $(foreach pattern,$(DONT_USE),'$(pattern)') \
	  --out $@ > $(@D)/plan.log 2>&1 || { cat $(@D)/plan.log; exit 1; }
	@grep -v 'enabled by\|: [0-9]* terms found' $(@D)/plan.log

$(OUT)/plan/plan.txt: $(OUT)/plan/plan.json

# Functional ECO: the new gates placed among locked cells, and the changed nets routed again
FUNCTIONAL_ECO_SCRIPTS := $(FLOW_BASE) flow/lib/timing.tcl flow/stages/functional_eco.tcl

$(OUT)/functional_eco.sha256: $(ECO1_START) $(OUT)/plan/plan.json $(SDC_FILES) $(FUNCTIONAL_ECO_SCRIPTS) \
  $(BLOCK_LIBS) $(FAST_BLOCK_LIBS) FORCE
	$(call stamp,$(LAYOUT_STAMP) $(CORNER_LIBS_fast))

$(OUT)/functional_eco/functional_eco.odb: $(OUT)/functional_eco.sha256
	@echo "layout: functional ECO of $(LEVEL) on release 1.0"
	$(call run_layout,functional_eco,$(@D),$(ECO1_START),$(SDC),$(CORNERS_ENV) ECO_PLAN=$(OUT)/plan/plan.txt)
endif

# Own checks of the ECO'd top, with the routed slice as it is
ECO1_CHECK_VARS := TOP_NETLIST=$(ECO1_OUT)/final/final.v TOP_SPEF=$(ECO1_OUT)/final/final.spef \
  TOP_DEF=$(ECO1_OUT)/final/final.def TOP_SIGNOFF=$(BUILD)/signoff/rxpcs_top_eco1 CHECKS_DIR=$(BUILD)/checks/eco1
ECO1_TEST_BUILD := $(abspath $(BUILD))/sim/eco1

.PHONY: eco1-equiv flat-timing-eco1 view-agreement-eco1 physical-checks-eco1 four-state-eco1 rate-switch-eco1 \
  scan-shift-eco1

eco1-equiv: eco-sources
	@$(ECO1_MAKE) THREADS=$(THREADS) equiv-final

flat-timing-eco1:
	@$(MAKE) --no-print-directory flat-timing $(ECO1_CHECK_VARS)

view-agreement-eco1:
	@$(MAKE) --no-print-directory view-agreement $(ECO1_CHECK_VARS)

physical-checks-eco1:
	@$(MAKE) --no-print-directory physical-checks $(ECO1_CHECK_VARS)

four-state-eco1: eco-sources
	@$(MAKE) --no-print-directory four-state TEST_BUILD=$(ECO1_TEST_BUILD) \
	  FOUR_STATE_FILES=$(ECO1_SOURCES)/rtl/axil_registers.sv

rate-switch-eco1: eco-sources
	@RATE_SWITCH_SOURCES=$(ECO1_SOURCES) $(MAKE) --no-print-directory rate-switch \
	  RATE_SWITCH_BUILD=$(ECO1_TEST_BUILD)/rate_switch

# The ECO adds no register, so the chains are those that release 1.0's placement stitched
scan-shift-eco1:
	@$(MAKE) --no-print-directory LEVEL=rxpcs_top scan-shift TEST_BUILD=$(ECO1_TEST_BUILD) \
	  SCAN_SHIFT_NETLIST=$(ECO1_OUT)/final/final.v SCAN_SHIFT_CHAINS=$(BUILD)/rxpcs_top/place/scan_chains.json

# Layout pictures of the ECO'd top with the ECO's cells marked: the whole die, and the register
# block's area around the functional ECO's cells
.PHONY: eco1-picture
eco1-picture: $(ECO1_OUT)/pictures/eco1.png $(ECO1_OUT)/pictures/eco1_zoom.png

ECO1_PICTURE_INPUTS := $(ECO1_OUT)/final/final.gds $(ECO1_OUT)/final/final.def $(BUILD)/rxpcs_top/final/final.def \
  scripts/eco_picture.py
ECO1_PICTURE := $(PYTHON_EXE) scripts/eco_picture.py --before $(BUILD)/rxpcs_top/final/final.def \
  --after $(ECO1_OUT)/final/final.def --gds $(ECO1_OUT)/final/final.gds

$(ECO1_OUT)/pictures/eco1.png: $(ECO1_PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(ECO1_PICTURE) --out $@

$(ECO1_OUT)/pictures/eco1_zoom.png: $(ECO1_PICTURE_INPUTS)
	@mkdir -p $(@D)
	$(ECO1_PICTURE) --out $@ --zoom 10 --mark 1.0 --width 1600

# Release 1.0's timing ECO stage on release 1.0's routed top: a probe of what the stage adds where
# nothing has changed
.PHONY: eco-rerun-1-0
eco-rerun-1-0:
	@$(MAKE) --no-print-directory LEVEL=rxpcs_top VARIANT=eco_rerun eco
