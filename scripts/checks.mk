# Own physical checks

CHECKS_DIR := $(BUILD)/checks
STA ?= sta

.PHONY: flat-timing physical-checks

# Set the limits
FLAT_SLACK_MIN_PS ?= 0
FLAT_INSERTION_MAX_PS ?= 600
FLAT_CFG_INSERTION_MAX_PS ?= 700
FLAT_SLICE_SKEW_MAX_PS ?= 80
FLAT_LEVEL_SKEW_MAX_PS ?= 100
SLVT_MAX_PCT ?= 32
IR_SLICE_MAX_PCT ?= 1
IR_TOP_MAX_PCT ?= 2
IR_TOTAL_MAX_PCT ?= 3
SLICE_UTILIZATION_PCT ?= 52
SLICE_UTILIZATION_TOLERANCE ?= 2

# Name the routed inputs of both levels
SLICE_NETLIST ?= $(BUILD)/rxpcs_slice/final/final.v
SLICE_SPEF ?= $(BUILD)/rxpcs_slice/final/final.spef
SLICE_DEF ?= $(BUILD)/rxpcs_slice/final/final.def
SLICE_PLACED_DEF ?= $(BUILD)/rxpcs_slice/place/place.def
TOP_NETLIST ?= $(BUILD)/rxpcs_top/final/final.v
TOP_SPEF ?= $(BUILD)/rxpcs_top/final/final.spef
TOP_DEF ?= $(BUILD)/rxpcs_top/final/final.def
SLICE_SIGNOFF ?= $(BUILD)/signoff/rxpcs_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/rxpcs_top

# Time every mode flat
# Each mode is timed in one session a corner, and the two corners of a mode run side by side.
FLAT_MODES := func25 func10 shift
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(CHECKS_DIR)/flat_$(mode)_slow.result $(CHECKS_DIR)/flat_$(mode)_fast.result)
FLAT_SRAM_LIBS = $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib
FLAT_LIBS_slow = $(CELL_LIBS) $(FLAT_SRAM_LIBS)
FLAT_LIBS_fast = $(subst _SS_,_FF_,$(CELL_LIBS)) $(FLAT_SRAM_LIBS)
FLAT_ENV = FLAT_OUT='$(CHECKS_DIR)' FLAT_SLICE_NETLIST='$(SLICE_NETLIST)' FLAT_SLICE_SPEF='$(SLICE_SPEF)' \
  FLAT_TOP_NETLIST='$(TOP_NETLIST)' FLAT_TOP_SPEF='$(TOP_SPEF)' FLAT_TOP_WITHOUT_SPEF=0 \
  FLAT_SLACK_MIN_PS='$(FLAT_SLACK_MIN_PS)' FLAT_INSERTION_MAX_PS='$(FLAT_INSERTION_MAX_PS)' \
  FLAT_CFG_INSERTION_MAX_PS='$(FLAT_CFG_INSERTION_MAX_PS)' FLAT_SLICE_SKEW_MAX_PS='$(FLAT_SLICE_SKEW_MAX_PS)' \
  FLAT_LEVEL_SKEW_MAX_PS='$(FLAT_LEVEL_SKEW_MAX_PS)'

# List the slice's constraint files of a mode as its sign-off reads them
FLAT_SLICE_SDC = python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open("signoff/rxpcs_slice.toml", "rb"))["mode"]; \
  print(*next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[1]))'

flat-timing:
	@for file in $(SLICE_NETLIST) $(SLICE_SPEF) $(TOP_NETLIST) $(TOP_SPEF); do \
	  test -r $$file || { echo "flat-timing: FAIL, missing $$file"; exit 1; }; \
	done
	@mkdir -p $(CHECKS_DIR)
	@for mode in $(FLAT_MODES); do \
	  slice_sdc=$$($(FLAT_SLICE_SDC) $$mode) || { echo "flat-timing: FAIL, no slice constraints for $$mode"; exit 1; }; \
	  for corner in slow fast; do \
	    rm -f $(CHECKS_DIR)/flat_$${mode}_$$corner.result; \
	    if [ $$corner = slow ]; then libs='$(FLAT_LIBS_slow)'; else libs='$(FLAT_LIBS_fast)'; fi; \
	    { env $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SLICE_SDC="$$slice_sdc" \
	        $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 \
	        | tee $(CHECKS_DIR)/flat_$${mode}_$$corner.log | grep --line-buffered '^flat-timing:'; } & \
	  done; \
	  wait; \
	done
	@env FLAT_SUMMARY='$(FLAT_SESSIONS)' FLAT_SUMMARY_REPORT='$(CHECKS_DIR)/flat_timing.txt' \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl

# Compare the slice pins' slack on the timing views with flat timing
# The flat sessions read the constraints that flat-timing wrote to FLAT_CHECKS_DIR, so run it first.
.PHONY: view-agreement

VIEW_AGREEMENT_MAX_PS ?= 20

# The reset pins are listed, not compared: on the views the top bounds the path to the slice pin to
# one core period and the slice bounds its own part, while flat timing bounds the whole path to one.
VIEW_AGREEMENT_UNCOMPARED ?= rst_core_n rst_line_n rst_mac_n
VIEW_AGREEMENT_MODES ?= $(FLAT_MODES)
VIEW_AGREEMENT_PATHS ?=
FLAT_CHECKS_DIR ?= $(CHECKS_DIR)
VIEW_AGREEMENT_DIR ?= $(CHECKS_DIR)/view_agreement
SLICE_VIEWS ?= $(BUILD)/rxpcs_slice/abstract
SLICE_VIEW_slow ?= $(SLICE_VIEWS)/rxpcs_slice_slow.lib
SLICE_VIEW_fast ?= $(SLICE_VIEWS)/rxpcs_slice_fast.lib
VIEW_AGREEMENT_ENV = AGREE_OUT='$(VIEW_AGREEMENT_DIR)' AGREE_FLAT_DIR='$(FLAT_CHECKS_DIR)' \
  AGREE_SLICE_NETLIST='$(SLICE_NETLIST)' AGREE_SLICE_SPEF='$(SLICE_SPEF)' AGREE_TOP_NETLIST='$(TOP_NETLIST)' \
  AGREE_TOP_SPEF='$(TOP_SPEF)' AGREE_PATHS='$(VIEW_AGREEMENT_PATHS)'

view-agreement:
	@for file in $(SLICE_NETLIST) $(SLICE_SPEF) $(TOP_NETLIST) $(TOP_SPEF) $(SLICE_VIEW_slow) $(SLICE_VIEW_fast); do \
	  test -r $$file || { echo "view-agreement: FAIL, missing $$file"; exit 1; }; \
	done
	@mkdir -p $(VIEW_AGREEMENT_DIR)
	@for mode in $(VIEW_AGREEMENT_MODES); do \
	  for session in view flat; do \
	    for corner in slow fast; do \
	      rm -f $(VIEW_AGREEMENT_DIR)/$${session}_$${mode}_$$corner.tsv; \
	      if [ $$corner = slow ]; then libs='$(FLAT_LIBS_slow)'; view='$(SLICE_VIEW_slow)'; \
	      else libs='$(FLAT_LIBS_fast)'; view='$(SLICE_VIEW_fast)'; fi; \
	      { env $(VIEW_AGREEMENT_ENV) AGREE_SESSION=$$session AGREE_MODE=$$mode AGREE_CORNER=$$corner \
	          AGREE_LIBS="$$libs" AGREE_SLICE_VIEW="$$view" \
	          $(STA) -no_init -no_splash -exit scripts/view_agreement.tcl 2>&1 \
	          | tee $(VIEW_AGREEMENT_DIR)/$${session}_$${mode}_$$corner.log | grep --line-buffered '^view-agreement:'; } & \
	    done; \
	    wait; \
	  done; \
	done
	@env AGREE_COMPARE='$(foreach mode,$(VIEW_AGREEMENT_MODES),$(mode)_slow $(mode)_fast)' \
	  AGREE_OUT='$(VIEW_AGREEMENT_DIR)' AGREE_REPORT='$(VIEW_AGREEMENT_DIR)/view_agreement.txt' \
	  AGREE_MAX_PS='$(VIEW_AGREEMENT_MAX_PS)' AGREE_UNCOMPARED='$(VIEW_AGREEMENT_UNCOMPARED)' $(STA) -no_init -no_splash -exit scripts/view_agreement.tcl

# Check SLVT share, utilization and IR drop
PHYSICAL_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef

physical-checks:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/physical_checks.py --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) --lefs $(PHYSICAL_LEFS) \
	  --slice-placed-def $(SLICE_PLACED_DEF) --slice-utilization-pct $(SLICE_UTILIZATION_PCT) \
	  --slice-utilization-tolerance $(SLICE_UTILIZATION_TOLERANCE) \
	  --slice-signoff $(SLICE_SIGNOFF) --top-signoff $(TOP_SIGNOFF) \
	  --slvt-max-pct $(SLVT_MAX_PCT) --ir-slice-max-pct $(IR_SLICE_MAX_PCT) --ir-top-max-pct $(IR_TOP_MAX_PCT) \
	  --ir-total-max-pct $(IR_TOTAL_MAX_PCT) --report $(CHECKS_DIR)/physical_checks.txt
