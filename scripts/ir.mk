# Static IR drop of the top by layer

ifndef IR_RULES
IR_RULES := scripts/ir.mk
IR_DIR ?= $(BUILD)/ir
IR_THREADS ?= 4
IR_DATABASE ?= $(BUILD)/rxpcs_top/final/final.odb
IR_SLICE_DATABASE ?= $(BUILD)/rxpcs_slice/final/final.odb
IR_BUMPS ?= signoff/rxpcs_top_bumps.toml
IR_SUPPLY := 0.7
IR_SOURCE_SIZE ?= 1.6
SPICE ?= ngspice
IR_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(IR_RULES) --no-print-directory

# Grids: the routed one, the one before the M8, M9 and SRAM M5 straps were doubled, and the routed
# one's settings put through the same rebuild as a check of the rebuild
IR_BEFORE_COMMIT ?= fd33f87
IR_GRID_after :=
IR_GRID_before := $(IR_DIR)/before/grid_setup.tcl
IR_GRID_rebuilt := flow/$(LEVEL)/setup.tcl
IR_CASES := after before

.PHONY: ir-layers ir-layers-top ir-rebuild-check
.PRECIOUS: $(IR_DIR)/%.raw

# The solver takes some 8 GB a network, so the networks are solved one at a time.
ifneq ($(filter ir-layers-top,$(MAKECMDGOALS)),)
.NOTPARALLEL:
endif

ir-layers:
	@$(IR_MAKE) LEVEL=rxpcs_top ir-layers-top

ir-layers-top: ir-rebuild-check $(foreach case,$(IR_CASES),$(IR_DIR)/$(case)/VDD.layers.tsv $(IR_DIR)/$(case)/VSS.layers.tsv)
	@for case in $(IR_CASES); do cat $(IR_DIR)/$$case/VDD.layers.txt $(IR_DIR)/$$case/VSS.layers.txt; done

$(IR_DIR)/before/grid_setup.tcl:
	@mkdir -p $(@D)
	git show $(IR_BEFORE_COMMIT):flow/$(LEVEL)/setup.tcl > $@.tmp && mv -f $@.tmp $@

# The rebuild must give the pin voltages of the routed grid to the last digit
ir-rebuild-check: $(IR_DIR)/after/VDD.sp $(IR_DIR)/rebuilt/VDD.sp
	@for net in VDD VSS; do \
	  cmp -s $(IR_DIR)/after/$$net.voltage.csv $(IR_DIR)/rebuilt/$$net.voltage.csv \
	  || { echo "ir-layers: FAIL, the rebuilt grid gives other $$net pin voltages than the routed one"; exit 1; }; \
	done
	@echo "ir-layers: the rebuilt grid gives the routed grid's pin voltages"

# Power of one slice, from its routed database in the same kind of session. With
# IR_SLICE_CURRENT=none the slices draw nothing, as in their timing view, which has no power.
IR_SLICE_CURRENT ?= own
IR_SLICE_POWER := $(IR_DIR)/slice_power_$(IR_SLICE_CURRENT).txt

$(IR_DIR)/slice_power_none.txt:
	@mkdir -p $(@D)
	@echo 0 > $@
	@echo "ir-layers: the slices draw no current"

$(IR_DIR)/slice_power_own.txt: scripts/ir_layers.tcl constraints/rxpcs_slice.sdc
	@test -s $(IR_SLICE_DATABASE) || { echo "ir-layers: $(IR_SLICE_DATABASE) is missing"; exit 1; }
	@mkdir -p $(@D)/slice
	@env LEVEL=rxpcs_slice STAGE_DIR='$(@D)/slice' FLOW_THREADS='$(IR_THREADS)' CELL_LIBS='$(CELL_LIBS)' \
	  SDC=constraints/rxpcs_slice.sdc IR_DATABASE='$(IR_SLICE_DATABASE)' IR_STEP=slice_power IR_OUTPUT='$@' \
	  $(PNR) -exit -no_splash -threads $(IR_THREADS) scripts/ir_layers.tcl > $(@D)/slice/power.log 2>&1 \
	  || { tail -n 30 $(@D)/slice/power.log; echo "ir-layers: slice power failed, see $(@D)/slice/power.log"; \
	    exit 1; }
	@grep -h '^ir-layers:' $(@D)/slice/power.log

# Analysis of each grid, with the pin voltages and the network of both nets
# The routed databases are read as they stand and never remade here, since a rule on them would
# pull in the layout stages.
IR_SCRIPTS := scripts/ir_layers.tcl $(IR_BUMPS) $(FLOW_BASE) flow/$(LEVEL)/floorplan.tcl

define ir_case
$(IR_DIR)/$(1)/VDD.sp $(IR_DIR)/$(1)/VSS.sp &: $(IR_SCRIPTS) $(IR_GRID_$(1)) $(IR_SLICE_POWER)
	@test -s $(IR_DATABASE) || { echo "ir-layers: $(IR_DATABASE) is missing"; exit 1; }
	@echo "ir-layers: analysis of $(1) in $$(@D)"
	@mkdir -p $$(@D)
	@env LEVEL='$(LEVEL)' STAGE_DIR='$$(@D)' FLOW_THREADS='$(IR_THREADS)' CELL_LIBS='$(CELL_LIBS)' \
	  MACRO_LIBS='$(MACRO_LIBS) $(BLOCK_LIBS)' SDC='$(SDC)' IR_DATABASE='$(IR_DATABASE)' \
	  IR_BUMPS='$(IR_BUMPS)' IR_GRID='$(IR_GRID_$(1))' IR_SUPPLY='$(IR_SUPPLY)' IR_SOURCE_SIZE='$(IR_SOURCE_SIZE)' \
	  IR_SLICE_POWER='$(IR_SLICE_POWER)' \
	  $(PNR) -exit -no_splash -threads $(IR_THREADS) scripts/ir_layers.tcl > $$(@D)/analysis.log 2>&1 \
	  || { tail -n 30 $$(@D)/analysis.log; echo "ir-layers: analysis of $(1) failed, see $$(@D)/analysis.log"; \
	    exit 1; }
	@grep -h '^ir-layers:' $$(@D)/analysis.log
endef

$(foreach case,after before rebuilt,$(eval $(call ir_case,$(case))))

# Solve a network for the voltage of every node
# Only the deck's elements are kept, under a control section of this rule's own, because the
# solver rejects the deck's .SAVE line. KLU solves the top's four million resistors in about two
# minutes and 8 GB, where the default solver had not ended after 30 minutes.
$(IR_DIR)/%.raw: $(IR_DIR)/%.sp
	@echo "ir-layers: solving $<"
	@{ echo "* supply network of $<"; grep '^[RIV]' $<; printf '.options klu\n.op\n.end\n'; } > $(@:.raw=.cir)
	@$(SPICE) -b -r $@.tmp $(@:.raw=.cir) > $(@:.raw=.spice.log) 2>&1 \
	  || { tail -n 20 $(@:.raw=.spice.log); echo "ir-layers: $(SPICE) failed on $(@:.raw=.cir)"; exit 1; }
	@mv -f $@.tmp $@
	@rm -f $(@:.raw=.cir)

# Worst drop on each layer, with the analysis's own pin voltages as a check of the solution
# The maps turn full red at the top's share of the drop, 2% of 0.7 V.
IR_SCALE_MV := 14
IR_DATABASE_SUM = $(shell sha256sum < $(IR_DATABASE) | cut -c 1-12)

$(IR_DIR)/%.layers.tsv: $(IR_DIR)/%.raw scripts/ir_map.py
	@python3 scripts/ir_map.py --nodes $< --regions $(@D)/regions.tsv --check-pins $(@:.layers.tsv=.voltage.csv) \
	  --net $(notdir $*) --supply $(if $(filter VDD,$(notdir $*)),$(IR_SUPPLY),0) --reference $(IR_SUPPLY) \
	  --layers $@ --scale-mv $(IR_SCALE_MV) --out $(@:.layers.tsv=.png) \
	  --label "make ir-layers, $(notdir $(@D)) grid, $(IR_DATABASE) sha256 $(IR_DATABASE_SUM)" \
	  > $(@:.layers.tsv=.layers.txt) 2>&1 || { cat $(@:.layers.tsv=.layers.txt); rm -f $@; exit 1; }
	@cat $(@:.layers.tsv=.layers.txt)
endif
