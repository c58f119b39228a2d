# Daloa-RXPCS build

LEVEL ?= rxpcs_slice
LEVELS := rxpcs_slice rxpcs_top
TOP := $(LEVEL)
BUILD ?= build
OUT := $(BUILD)/$(LEVEL)
THREADS ?= 8

.DEFAULT_GOAL := synth

# Sources
DESIGN := designs/$(LEVEL).json

ifndef RTL
  RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))
endif
SDC ?= constraints/$(LEVEL).sdc
SDC_FILES := $(SDC) $(filter-out $(SDC),$(wildcard constraints/$(LEVEL)_*.sdc))
LAYOUT_SCRIPTS := $(wildcard flow/lib/*.tcl flow/$(LEVEL)/*.tcl)
SDC_DIR := /opt/signoff

# Kit: slow corner, every threshold voltage
PLATFORM := $(FLOW_HOME)/platforms/asap7
VT ?= LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(VT),$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(if $(filter $(vt)VT,$(VT)),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef))

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, and SDF cells come in with scan.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Levels
CLOCKS := clk_core clk_l25 clk_l10 clk_m25 clk_m10
EQUIV_CONSTANTS := scan_en=0
EQUIV_WALL_S := 1800
ifeq ($(LEVEL),rxpcs_slice)
  PARAMETERS := $(if $(FIFO_DEPTH),FIFO_DEPTH=$(FIFO_DEPTH))
  SCAN_OUTPUTS := scan_out
else ifeq ($(LEVEL),rxpcs_top)
  MACRO_LIBS := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib
  LEFS += $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef
  BLACKBOXES := rxpcs_slice
  SCAN_OUTPUTS := scan_out_top scan_out_ch
else
  $(error LEVEL must be one of $(LEVELS))
endif

# Stage stamps
# A stamp holds the sha256 of a stage's inputs and settings, and is rewritten
# only when that sum changes, so a stage reruns on new content and never on a
# new date alone.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(basename $@): inputs changed"; fi
endef

FORCE:

include tools/tools.mk
include flow/flow.mk
include tests/tests.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/ir.mk

.PHONY: tools-check sim synth equiv equiv-place bench early signoff bump-sources model-test ci clean

synth: $(OUT)/synth/synth.v

equiv: $(OUT)/equiv/synth/verdict.txt

equiv-place: $(OUT)/equiv/place/verdict.txt

# Sign-off runs
bench:
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(LEVEL).bench

early: $(if $(filter rxpcs_slice,$(LEVEL)),place,synth)
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(if $(filter rxpcs_slice,$(LEVEL)),$(OUT)/place/place.def,$(OUT)/synth/synth.v) \
	  --out $(BUILD)/signoff/$(LEVEL).early

# Sign-off of both levels from one run
# The slice is laid out and its views and GDS written first. Its sign-off then runs beside the layout
# of the top, the own checks beside the sign-offs, and each result is recorded. The top's
# sign-off starts only once the slice's has ended, since its levels check reads the slice's report
# (build/signoff/rxpcs_slice), which a running sign-off has emptied. The run fails when any of them
# fails, and lists them all first.
SIGNOFF_THREADS ?= 4
SIGNOFF_TOP_THREADS ?= 6
SIGNOFF_LEVELS := $(LEVELS)
# Flags of every sign-off run; add --release for a release run, in which an open item fails
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOGS := $(BUILD)/logs/signoff
SIGNOFF_CHECKS := flat-timing view-agreement four-state rate-switch rate-switch-sdf

# The commit is taken once at the start, because the runs' --record changes runs/signoff.csv.
signoff: export RUN_COMMIT := $(shell git describe --always --dirty 2> /dev/null)
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.rc
	@echo "signoff: commit $$RUN_COMMIT"
	$(MAKE) --no-print-directory LEVEL=rxpcs_slice THREADS=$(THREADS) views gds
	@{ signoff run signoff/rxpcs_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/rxpcs_slice.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/rxpcs_slice.rc; } & slice_run=$$!; \
	$(MAKE) --no-print-directory LEVEL=rxpcs_top THREADS=$(THREADS) final; echo $$? > $(SIGNOFF_LOGS)/layout.rc; \
	python3 scripts/bump_sources.py --def $(BUILD)/rxpcs_top/floorplan/floorplan.def --out $(SIGNOFF_LOGS)/bumps.toml \
	  && cmp signoff/rxpcs_top_bumps.toml $(SIGNOFF_LOGS)/bumps.toml; echo $$? > $(SIGNOFF_LOGS)/bumps.rc; \
	{ for check in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$check.rc; \
	  done; \
	  for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level scan-shift > $(SIGNOFF_LOGS)/scan-shift-$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/scan-shift-$$level.rc; \
	  done; } & \
	echo "signoff: top laid out at $$(date +%H:%M); the top's sign-off waits for the slice's to end"; \
	wait $$slice_run; \
	echo "signoff: the slice's sign-off ended at $$(date +%H:%M): $$(grep -h SIGNOFF $(SIGNOFF_LOGS)/rxpcs_slice.log | tail -n 1)"; \
	{ signoff run signoff/rxpcs_top.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/rxpcs_top.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/rxpcs_top.rc; } & \
	wait
	$(MAKE) --no-print-directory physical-checks > $(SIGNOFF_LOGS)/physical-checks.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/physical-checks.rc
	@failed=0; for rc in $(SIGNOFF_LOGS)/*.rc; do \
	  name=$$(basename $$rc .rc); \
	  if [ "$$(cat $$rc)" = 0 ]; then echo "signoff: pass $$name"; else echo "signoff: FAIL $$name, see $(SIGNOFF_LOGS)/$$name.log"; failed=1; fi; \
	done; \
	for level in $(SIGNOFF_LEVELS); do grep -h "SIGNOFF" $(SIGNOFF_LOGS)/$$level.log | tail -n 1; done; \
	exit $$failed

# Bump feed points of the top for IR drop, from the straps of its floorplan
bump-sources:
	$(MAKE) --no-print-directory LEVEL=rxpcs_top floorplan
	python3 scripts/bump_sources.py --def $(BUILD)/rxpcs_top/floorplan/floorplan.def --out signoff/rxpcs_top_bumps.toml

# Own checks
model-test:
	python3 -m pytest -q model/tests

# Continuous integration
# The steps run in lanes: the steps of a lane one after another, and the lanes side by side. A step is
# a target, or TARGET.LEVEL. Steps that build on each other's outputs stay in one lane, in order.
CI_LANES := top slice layout checks
CI_LANE_top := bench.rxpcs_top
CI_LANE_slice := bench.rxpcs_slice
CI_LANE_layout := place.rxpcs_slice place-check.rxpcs_slice equiv-place.rxpcs_slice floorplan-check.rxpcs_slice \
  early.rxpcs_slice early.rxpcs_top
CI_LANE_checks := tools-check model-test unit-line unit-slice unit-top axil-mutant gray-check four-state rate-switch \
  mutant-proofs eco-unit eco-mutants \
  flush-mutants flush-mutants-return reset-mac-counts threshold-reset config-reset drain-10g bench-asserts
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))

# Threads of each lane, for 15 cores
# A bench run claims 4 cores for each of its three bench builds and one for each of its two mutant
# provers, and starts a run only while one of its cores is free, so with fewer than 11 the mutant
# bench is built after the others and not beside them, and 12 leaves one to spare. Most of a build
# is one compiler, so the claims overlap in earnest only in the mutant runs at the end, where the
# proofs are limited in CPU time and not in wall time. The layout lane keeps THREADS, because the
# layout stamps hold it.
CI_THREADS_top := 12
CI_THREADS_slice := 12
CI_THREADS_layout := $(THREADS)
CI_THREADS_checks := 4

# A lane without a count of its own takes 4
ci_threads = $(or $(CI_THREADS_$(1)),4)

CI_LOGS := $(BUILD)/ci
CI_MEMORY_S := 5

CI_MAKE := $(MAKE) --no-print-directory

# Run one step into its log, then print the log and the verdict together, and keep the status,
# seconds, start and end in its .rc file
CI_RUN_STEP = ci_step() { \
  step=$$1; threads=$$2; lane=$$3; target=$${step%%.*}; level=$${step\#*.}; \
  [ "$$level" = "$$step" ] && level=$(LEVEL); \
  start=$$(date +%s); \
  echo "=== $$step started at $$(date -d @$$start +%T), lane $$lane, THREADS=$$threads"; \
  $(CI_MAKE) LEVEL=$$level THREADS=$$threads $$target > $(CI_LOGS)/$$step.log 2>&1; \
  status=$$?; end=$$(date +%s); \
  echo "$$status $$((end - start)) $$start $$end $$lane" > $(CI_LOGS)/$$step.rc; \
  if [ $$status -eq 0 ]; then verdict=passed; else verdict=FAILED; fi; \
  { flock 9; echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
    echo "=== $$step $$verdict in $$((end - start)) s, $$(date -d @$$start +%T) to $$(date -d @$$end +%T)"; \
  } 9> $(CI_LOGS)/print.lock; \
}

ci:
	@mkdir -p $(CI_LOGS) && rm -f $(CI_LOGS)/*.rc $(CI_LOGS)/*.log $(CI_LOGS)/*.txt
	@date +%s > $(CI_LOGS)/start.txt
	@echo "ci: $(words $(CI_STEPS)) steps in $(words $(CI_LANES)) lanes on $$(nproc) cores"
	@$(foreach lane,$(CI_LANES),echo "ci: lane $(lane) (THREADS=$(call ci_threads,$(lane))): $(CI_LANE_$(lane))";)
	@$(CI_RUN_STEP); \
	{ while :; do free -m | awk '/^Mem:/ { print $$3 }'; sleep $(CI_MEMORY_S); done > $(CI_LOGS)/memory.txt; } & \
	sampler=$$!; lanes=; \
	$(foreach lane,$(CI_LANES),{ for step in $(CI_LANE_$(lane)); do ci_step $$step $(call ci_threads,$(lane)) $(lane); done; } & lanes="$$lanes $$!";) \
	wait $$lanes; kill $$sampler; rm -f $(CI_LOGS)/print.lock
	@ci_start=$$(cat $(CI_LOGS)/start.txt); \
	echo "ci: step times in seconds from the start"; \
	for step in $(CI_STEPS); do \
	  if read -r status seconds start end lane < $(CI_LOGS)/$$step.rc 2> /dev/null; then \
	    printf '%-28s %-7s %6d %6d %6d\n' $$step $$lane $$((start - ci_start)) $$((end - ci_start)) $$seconds; \
	  else \
	    printf '%-28s %-7s %6s %6s %6s\n' $$step - - - -; \
	  fi; \
	done | sort -k3,3n -k4,4n | sed '1i step                         lane     start    end   time' | tee $(CI_LOGS)/times.txt; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cut -d' ' -f1 $(CI_LOGS)/$$step.rc 2> /dev/null)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: whole run $$(( $$(date +%s) - ci_start )) s"; \
	echo "ci: peak memory in use $$(sort -n $(CI_LOGS)/memory.txt | tail -n 1) MB of $$(free -m | awk '/^Mem:/ { print $$2 }') MB, machine-wide every $(CI_MEMORY_S) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(OUT)
