# Hand-off views

ifndef HANDOFF_RULES
HANDOFF_RULES := scripts/handoff.mk
HANDOFF := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_RELEASE ?= 1.3
HANDOFF_TOP := rxpcs_top
HANDOFF_LEVELS := rxpcs_slice $(HANDOFF_TOP)
HANDOFF_MODES := func25 func10 shift
HANDOFF_CORNERS := slow typical fast
HANDOFF_MAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f $(HANDOFF_RULES) --no-print-directory THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-level

# Both levels, the check of the written constraints, and the manifest
handoff:
	@$(HANDOFF_MAKE) LEVEL=rxpcs_slice handoff-level
	@$(HANDOFF_MAKE) LEVEL=rxpcs_top handoff-level
	python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF) --levels '$(HANDOFF_LEVELS)' --modes '$(HANDOFF_MODES)' \
	  --report $(HANDOFF)/logs/sdc_check.txt
	@$(HANDOFF_MAKE) handoff-manifest

# Each session takes every thread that it is given, so the sessions of one level run one at a time.
ifneq ($(filter handoff-level,$(MAKECMDGOALS)),)
.NOTPARALLEL:
endif

# Inputs of one level
# The routed files are read as they stand and never remade here: a rule on them would pull in the
# layout stages. Their sums go into the stamps instead.
# A level's views are named after its build folder.
HANDOFF_NAME := $(notdir $(OUT))
HANDOFF_DIR := $(HANDOFF)/$(HANDOFF_NAME)
HANDOFF_LOGS := $(HANDOFF)/logs/$(HANDOFF_NAME)
HANDOFF_SOURCE := $(OUT)/final/final.odb
HANDOFF_SCRIPTS := $(FLOW_BASE) flow/stages/handoff.tcl
HANDOFF_STAMP = $(LAYOUT_STAMP) $(shell sha256sum $(HANDOFF_SOURCE))
HANDOFF_SPEF := $(HANDOFF_DIR)/$(HANDOFF_NAME)_single_rc_model.spef
HANDOFF_PINS := $(if $(filter rxpcs_slice,$(LEVEL)),$(HANDOFF_DIR)/$(LEVEL)_pins.tsv)

# The top is timed with the slice's hand-off views of each corner
handoff_block_lib = $(if $(filter rxpcs_top,$(LEVEL)),$(HANDOFF)/rxpcs_slice/rxpcs_slice_$(1).lib)
HANDOFF_BLOCK_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_block_lib,$(corner)))
HANDOFF_CORNERS_ENV = MACRO_LIBS='$(MACRO_LIBS) $(call handoff_block_lib,slow)' FAST_LIBS='$(CORNER_LIBS_fast)' \
  FAST_MACRO_LIBS='$(MACRO_LIBS) $(call handoff_block_lib,fast)' SPEF='$(HANDOFF_SPEF)'

ifeq ($(LEVEL),rxpcs_top)
$(HANDOFF_BLOCK_LIBS) &: FORCE
	@$(HANDOFF_MAKE) LEVEL=rxpcs_slice handoff-level
endif

handoff-level: $(HANDOFF_DIR)/$(HANDOFF_NAME).gds $(HANDOFF_DIR)/$(HANDOFF_NAME).v $(HANDOFF_SPEF) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/timing_$(mode)_written.txt)
	@echo "hand-off: views of $(HANDOFF_NAME) in $(HANDOFF_DIR)"

# GDS and netlist, copied from the final stage
define handoff_copy
$(HANDOFF_DIR)/$(HANDOFF_NAME).$(1): FORCE
	@test -f $(OUT)/final/final.$(1) || { echo "hand-off: $(OUT)/final/final.$(1) is missing"; exit 1; }
	@mkdir -p $$(@D)
	@cmp -s $(OUT)/final/final.$(1) $$@ || { cp $(OUT)/final/final.$(1) $$@.tmp && mv -f $$@.tmp $$@ \
	  && echo "hand-off: copied $(OUT)/final/final.$(1) to $$@"; }
endef

$(eval $(call handoff_copy,gds))
$(eval $(call handoff_copy,v))

# Abstract, parasitics and, for the slice, pin order
$(HANDOFF_LOGS)/abstract.sha256: $(HANDOFF_SCRIPTS) FORCE
	$(call stamp,$(HANDOFF_STAMP))

$(HANDOFF_SPEF): $(HANDOFF_LOGS)/abstract.sha256
	@echo "hand-off: abstract and parasitics of $(LEVEL)"
	$(call run_layout,handoff,$(HANDOFF_LOGS),$(HANDOFF_SOURCE),,HANDOFF_STEP=abstract OUTPUT='$@' PIN_TABLE='$(HANDOFF_PINS)' \
	  LEF='$(HANDOFF_DIR)/$(HANDOFF_NAME).lef')

$(HANDOFF_DIR)/$(HANDOFF_NAME).lef $(HANDOFF_PINS): $(HANDOFF_SPEF)

# Timing view of each corner, each in a session with that corner alone
HANDOFF_VIEWS_SDC := constraints/$(LEVEL)_views.sdc

define handoff_liberty
$(HANDOFF_LOGS)/liberty_$(1).sha256: $(HANDOFF_SPEF) $(SDC_FILES) $(HANDOFF_SCRIPTS) $(call handoff_block_lib,$(1)) FORCE
	$$(call stamp,$$(HANDOFF_STAMP) $(CORNER_LIBS_$(1)))

$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1).lib: $(HANDOFF_LOGS)/liberty_$(1).sha256
	@echo "hand-off: $(1) timing view of $(LEVEL)"
	$$(call run_layout,handoff,$(HANDOFF_LOGS),$(HANDOFF_SOURCE),$(HANDOFF_VIEWS_SDC),HANDOFF_STEP=liberty OUTPUT='$$@' \
	  SPEF='$(HANDOFF_SPEF)' CORNER=$(1) CORNER_LIBS='$(CORNER_LIBS_$(1)) $(MACRO_LIBS) $(call handoff_block_lib,$(1))')
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(corner))))

# Constraints of each mode, written as the timer resolved them, and the layout timed on both
define handoff_mode
$(HANDOFF_LOGS)/constraints_$(1).sha256: $(HANDOFF_SPEF) $(SDC_FILES) $(call MODE_SDC,$(1)) $(HANDOFF_SCRIPTS) $(HANDOFF_BLOCK_LIBS) FORCE
	$$(call stamp,$$(HANDOFF_STAMP) $(CORNER_LIBS_fast))

$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1).sdc: $(HANDOFF_LOGS)/constraints_$(1).sha256
	@echo "hand-off: $(1) constraints of $(LEVEL)"
	$$(call run_layout,handoff,$(HANDOFF_LOGS),$(HANDOFF_SOURCE),$(call MODE_SDC,$(1)),HANDOFF_STEP=constraints OUTPUT='$$@' \
	  FIGURES='$(HANDOFF_LOGS)/timing_$(1)_project.txt' $(HANDOFF_CORNERS_ENV))

$(HANDOFF_LOGS)/compare_$(1).sha256: $(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1).sdc $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS) $(HANDOFF_BLOCK_LIBS) FORCE
	$$(call stamp,$$(HANDOFF_STAMP) $(CORNER_LIBS_fast))

$(HANDOFF_LOGS)/timing_$(1)_written.txt: $(HANDOFF_LOGS)/compare_$(1).sha256
	@echo "hand-off: $(LEVEL) timed on its written $(1) constraints"
	$$(call run_layout,handoff,$(HANDOFF_LOGS),$(HANDOFF_SOURCE),$(HANDOFF_DIR)/$(HANDOFF_NAME)_$(1).sdc,HANDOFF_STEP=compare \
	  OUTPUT='$$@' $(HANDOFF_CORNERS_ENV))
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# Manifest of every hand-off file
# Each row gives the level, kind, corner, mode, file, size, sha256, commit and source database.
HANDOFF_MANIFEST := $(HANDOFF)/manifest_$(HANDOFF_RELEASE).tsv
HANDOFF_SPEF_NOTE := the kit has one set of extraction rules (rcx_patterns.rules, one RC model, no named corner), used for every timing corner

handoff_rows = $(foreach level,$(HANDOFF_LEVELS), \
  $(level):gds:-:-:$(level).gds \
  $(level):lef:-:-:$(level).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level):liberty:$(corner):-:$(level)_$(corner).lib) \
  $(level):netlist:-:-:$(level).v \
  $(level):spef:all:-:$(level)_single_rc_model.spef \
  $(foreach mode,$(HANDOFF_MODES),$(level):sdc:-:$(mode):$(level)_$(mode).sdc) \
  $(if $(filter rxpcs_slice,$(level)),$(level):pins:-:-:$(level)_pins.tsv))

.PHONY: handoff-manifest

handoff-manifest:
	@commit=$$(git rev-parse HEAD) || exit 1; \
	if [ -n "$$(git status --porcelain)" ]; then commit="$$commit-dirty"; fi; \
	{ printf '# release %s, views of %s\n' $(HANDOFF_RELEASE) '$(HANDOFF_LEVELS)'; \
	  printf '# %s\n' '$(HANDOFF_SPEF_NOTE)'; \
	  for level in $(HANDOFF_LEVELS); do \
	    source=$(BUILD)/$$level/final/final.odb; \
	    test -s $$source || { echo "hand-off: $$source is missing or empty" >&2; exit 1; }; \
	    printf '# source %s sha256 %s\n' $$source $$(sha256sum < $$source | cut -d ' ' -f 1); \
	  done; \
	  printf 'level\tkind\tcorner\tmode\tfile\tbytes\tsha256\tcommit\tsource\n'; \
	} > $(HANDOFF_MANIFEST).tmp; \
	for row in $(handoff_rows); do \
	  set -- $$(echo $$row | tr : ' '); level=$$1; kind=$$2; corner=$$3; mode=$$4; name=$$5; \
	  file=$(HANDOFF)/$$level/$$name; \
	  test -s $$file || { echo "hand-off: $$file is missing or empty" >&2; exit 1; }; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' $$level $$kind $$corner $$mode $$level/$$name \
	    $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d ' ' -f 1) $$commit $(BUILD)/$$level/final/final.odb; \
	done >> $(HANDOFF_MANIFEST).tmp; \
	mv -f $(HANDOFF_MANIFEST).tmp $(HANDOFF_MANIFEST); \
	echo "hand-off: wrote $(HANDOFF_MANIFEST), commit $$commit"
endif
