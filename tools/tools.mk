# Tool commands and stage rules

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# Synthesis
SYNTH_DIR := $(OUT)/synth

$(OUT)/synth.sha256: $(RTL) $(SDC_FILES) tools/synth.tcl FORCE
	$(call stamp,$(shell $(SYNTH) --version) $(CELL_LIBS) $(MACRO_LIBS) $(LEFS) $(DONT_USE) $(PARAMETERS) $(BLACKBOXES))

$(SYNTH_DIR)/synth.v: $(OUT)/synth.sha256
	@echo "synthesis of $(TOP) in $(@D)"
	@rm -rf $(@D)/stages && mkdir -p $(@D)
	@env TOP='$(TOP)' STAGE_DIR='$(@D)' THREADS='$(THREADS)' RTL='$(RTL)' SDC='$(SDC)' SDC_DIR='$(SDC_DIR)' \
	  CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' LEFS='$(LEFS)' DONT_USE='$(DONT_USE)' \
	  PARAMETERS='$(PARAMETERS)' BLACKBOXES='$(BLACKBOXES)' \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; echo "synthesis failed, see $(@D)/synth.log"; exit 1; }
	@grep -h 'FLOW-04[0-2]' $(@D)/synth.log | cut -c 1-200 || true
	@grep -h '^cells\|^area\|^cpu' $(@D)/results.rpt
	@awk '$$3 ~ /_ASAP7_75t_/ { split($$3, name, "_75t_"); count[name[2]] += $$1; total += $$1 } \
	  END { printf "cells by threshold voltage:"; for (vt in count) printf " %s %d (%.1f%%)", vt, count[vt], 100 * count[vt] / total; print "" }' \
	  $(@D)/cells.rpt

# Equivalence of a netlist with the RTL
# The job runs in the real folder, since the checker refuses paths through a link.
define eqcheck_stage
$(OUT)/equiv/$(1).sha256: $(2) $(RTL) tools/eqcheck.sh FORCE
	$$(call stamp,$$(shell $(EQCHECK) --version) $(CELL_LIBS) $(MACRO_LIBS) $(CLOCKS) $(BLACKBOXES) $(SCAN_OUTPUTS) $(EQUIV_CONSTANTS) $(EQUIV_WALL_S))

$(OUT)/equiv/$(1)/verdict.txt: $(OUT)/equiv/$(1).sha256
	@echo "equivalence of $(2) with the RTL"
	@env TOP='$(TOP)' RTL='$(RTL)' NETLIST='$(2)' STAGES='$(SYNTH_DIR)/stages' \
	  CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' CLOCKS='$(CLOCKS)' BLACKBOXES='$(BLACKBOXES)' \
	  SCAN_OUTPUTS='$(SCAN_OUTPUTS)' CONSTANTS='$(EQUIV_CONSTANTS)' WALL_S='$(EQUIV_WALL_S)' \
	  THREADS='$(THREADS)' tools/eqcheck.sh $$(@D)
endef

$(eval $(call eqcheck_stage,synth,$(SYNTH_DIR)/synth.v))
$(eval $(call eqcheck_stage,place,$(OUT)/place/place.v))
$(eval $(call eqcheck_stage,final,$(OUT)/final/final.v))
$(eval $(call eqcheck_stage,control,$(OUT)/control/final.v))

$(OUT)/place/place.v: $(OUT)/place/place.odb ;

.PHONY: eqcheck eqcheck-place equiv-final equiv-control
equiv-final: $(OUT)/equiv/final/verdict.txt

equiv-control: $(OUT)/equiv/control/verdict.txt

.PHONY: eqcheck eqcheck-place
eqcheck: equiv
eqcheck-place: equiv-place

# Layout stages
# The router runs one stage script of flow/stages/ with its inputs in the environment. The log takes
# the target's name, so that the reports of two modes can run side by side.
LAYOUT_STAMP = $(shell $(PNR) --version | head -n 1) $(CELL_LIBS) $(MACRO_LIBS) $(LEFS) $(THREADS)

# Options of laypnr's tree builder for a level's clock stage (CTS_ARGS). At the top, -no_tree_balance
# stops the builder from delaying a tree to spare hold cells (CTS-0957). While the trees are built the
# clock divider is detached, so the cfg_clk tree looked early, and in run R24's layout the builder
# delayed it ("A tree is built to end up to 232 ps later than it could"): clk_cfg's registers came 245 to
# 290 ps after clk_core's, and in shift, where clk_core clocks them, clk_core's skew across the levels
# was 177.7 ps, over the 100 ps budget.
CTS_ARGS_rxpcs_top := -no_tree_balance
CTS_ARGS ?= $(CTS_ARGS_$(LEVEL))

define run_layout
@mkdir -p $(2)
@env $(LAYOUT_ENV) STAGE_DIR='$(2)' INPUT='$(3)' SDC='$(4)' $(5) \
  $(PNR) -exit -no_splash -threads $(THREADS) flow/stages/$(1).tcl > $(2)/$(basename $(@F)).log 2>&1 \
  || { tail -n 30 $(2)/$(basename $(@F)).log; echo "layout stage $(1) failed, see $(2)/$(basename $(@F)).log"; exit 1; }
@grep -h '^flow:' $(2)/$(basename $(@F)).log
endef

# Simulation
# A run compiles and simulates in four states at once, and exits 1 on $error or a failed assertion.
SIM_SEED ?= 1

# The own test scripts take the simulator from these two commands: a build with Verilator's options,
# and a four-state run that compiles and simulates at once.
SIMULATOR_BUILD := $(SIM) verilate
SIMULATOR_RUN := $(SIM) sim
export SIMULATOR_BUILD SIMULATOR_RUN

# A run of a netlist with a delay file goes through this hook, which also checks that the file was
# applied whole and lists the timing-check violations.
SIMULATOR_SDF := tools/sdf_sim.sh
export SIMULATOR_SDF

sim:
	@test -n "$(SIM_TOP)" -a -n "$(SIM_FILES)" || { echo "give SIM_TOP and SIM_FILES (a file list)"; exit 1; }
	@echo "simulation of $(SIM_TOP), seed $(SIM_SEED)"
	$(SIM) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# Tool check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	  $$tool --version 2>&1 | head -n 1; \
	done
