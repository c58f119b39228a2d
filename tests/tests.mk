# Own simulations

TEST_BUILD := $(abspath $(BUILD))/sim

.PHONY: unit-line unit-slice unit-top gray-check four-state bench-local rate-switch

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
