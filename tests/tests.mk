# Own simulations

TEST_BUILD := $(abspath $(BUILD))/sim

.PHONY: unit-line unit-slice unit-top gray-check four-state bench-local rate-switch scan-shift

unit-line:
	LINE_BUILD=$(TEST_BUILD)/line tests/line/run.sh

unit-slice:
	SLICE_BUILD=$(TEST_BUILD)/slice tests/slice/run.sh

unit-top:
	BUILD_DIR=$(TEST_BUILD)/top tests/top/run.sh

gray-check:
	python3 tests/slice/gray_sequence.py

four-state:
	FOUR_STATE_BUILD=$(TEST_BUILD)/four_state tests/four_state/run.sh $(FOUR_STATE_FILES)

bench-local:
	BENCH_BUILD=$(TEST_BUILD)/bench tests/bench.sh

rate-switch:
	RATE_SWITCH_BUILD=$(TEST_BUILD)/rate_switch tests/rate_switch/run.sh $(RATE_SWITCH_CHANNELS)

# Shift the chains of the routed netlist, at the top with the routed slice in every copy
SCAN_SHIFT_NETLIST ?= $(OUT)/final/final.v
SCAN_SHIFT_CHAINS ?= $(OUT)/place/scan_chains.json
SCAN_SHIFT_SLICE_NETLIST ?= $(BUILD)/rxpcs_slice/final/final.v
SCAN_SHIFT_SLICE_CHAINS ?= $(BUILD)/rxpcs_slice/place/scan_chains.json
SCAN_SHIFT_SLICE = $(if $(filter rxpcs_top,$(LEVEL)),$(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_SLICE_CHAINS))

scan-shift:
	SCAN_SHIFT_BUILD=$(TEST_BUILD)/scan_shift tests/scan_shift/run.sh $(LEVEL) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_SLICE)
