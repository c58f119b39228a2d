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

$(OUT)/place/place.v: $(OUT)/place/place.odb ;

.PHONY: eqcheck eqcheck-place
eqcheck: equiv
eqcheck-place: equiv-place

# Layout stages
# Each stage script reads the previous stage's database and writes its own.
define layout_stage
$(OUT)/$(1).sha256: $(2) $(SDC_FILES) $(LAYOUT_SCRIPTS) $(BLOCK_LEFS) flow/stages/$(1).tcl FORCE
	$$(call stamp,$$(shell $(PNR) --version) $(CELL_LIBS) $(MACRO_LIBS) $(LEFS) $(DONT_USE))

$(OUT)/$(1)/$(3): $(OUT)/$(1).sha256
	@echo "layout stage $(1) of $(TOP)"
	@mkdir -p $$(@D)
	@env LEVEL='$(LEVEL)' TOP='$(TOP)' STAGE_DIR='$$(@D)' INPUT='$(2)' SDC='$(SDC)' \
	  CELL_LIBS='$(CELL_LIBS)' MACRO_LIBS='$(MACRO_LIBS)' LEFS='$(LEFS)' BLOCK_LEFS='$(BLOCK_LEFS)' \
	  DONT_USE='$(DONT_USE)' FLOW_THREADS='$(THREADS)' \
	  $(PNR) -exit -no_splash -threads $(THREADS) -log $$(@D)/$(1).log flow/stages/$(1).tcl > /dev/null \
	  || { tail -n 30 $$(@D)/$(1).log; echo "layout stage $(1) failed, see $$(@D)/$(1).log"; exit 1; }
	@grep -h '^flow:' $$(@D)/$(1).log | cut -c 1-160
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_DIR)/synth.v,floorplan.odb))
$(eval $(call layout_stage,place,$(OUT)/floorplan/floorplan.odb,place.odb))
$(eval $(call layout_stage,cts,$(OUT)/place/place.odb,cts.odb))
$(eval $(call layout_stage,route,$(OUT)/cts/cts.odb,route.odb))
$(eval $(call layout_stage,final,$(OUT)/route/route.odb,final.odb))
$(eval $(call layout_stage,abstract,$(OUT)/$(ABSTRACT_FROM)/$(ABSTRACT_FROM).odb,$(TOP).lef))

# Simulation
# A run compiles and simulates in four states at once, and exits 1 on $error or a failed assertion.
SIM_SEED ?= 1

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
