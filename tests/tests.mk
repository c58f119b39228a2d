# Own simulations

TEST_BUILD := $(abspath $(BUILD))/sim

.PHONY: unit-line unit-slice unit-top gray-check four-state bench-local bench-asserts reset-mac-counts threshold-reset drain-10g config-reset
.PHONY: rate-switch rate-switch-sdf
.PHONY: scan-shift mutant-proofs flush-mutants flush-mutants-return line-release-figures config-mutant
.PHONY: eco-unit eco-mutants axil-mutant

unit-line:
	LINE_BUILD=$(TEST_BUILD)/line tests/line/run.sh

unit-slice:
	SLICE_BUILD=$(TEST_BUILD)/slice tests/slice/run.sh

unit-top:
	BUILD_DIR=$(TEST_BUILD)/top tests/top/run.sh

# The register block's read handshake mutant in a copy of the RTL, which the top-level unit bench must
# catch at the ports of rxpcs_top
axil-mutant:
	AXIL_MUTANT_BUILD=$(TEST_BUILD)/axil_mutant tests/top/axil_mutant.sh

gray-check:
	python3 tests/slice/gray_sequence.py

four-state:
	FOUR_STATE_BUILD=$(TEST_BUILD)/four_state tests/four_state/run.sh $(FOUR_STATE_FILES)

bench-local:
	BENCH_BUILD=$(TEST_BUILD)/bench tests/bench.sh

bench-asserts:
	BENCH_BUILD=$(TEST_BUILD)/bench tests/bench_asserts.sh

# Payloads cut by MAC resets and the configuration, each counted once
reset-mac-counts:
	BENCH_BUILD=$(TEST_BUILD)/reset_mac_counts tests/reset_mac_counts.sh

# THRESHOLD kept through line resets and rate switches, a run outside sign-off's list of twelve
threshold-reset:
	BENCH_BUILD=$(TEST_BUILD)/threshold_reset tests/bench.sh threshold_reset

# ENABLE and THRESHOLD written during a line reset, at 25G and 10G, and during the line resets of
# power-up, from random power-on states
CONFIG_RESET_SEEDS ?= 1 2 3 4 5 6
config-reset:
	BENCH_BUILD=$(TEST_BUILD)/config_reset tests/bench.sh config_line_reset
	BENCH_BUILD=$(TEST_BUILD)/config_reset BENCH_RANDOM_SEEDS="$(CONFIG_RESET_SEEDS)" tests/bench.sh config_power_up

# Catch-up grants of a channel at 10G, after a MAC reset and after a decoder stall
drain-10g:
	BENCH_BUILD=$(TEST_BUILD)/drain_10g tests/bench.sh drain_flush drain_stall

# Sweep the clk_core phase for the start delimiters found after a line release and the events lost at a
# line reset
line-release-figures:
	PROBE_BUILD=$(TEST_BUILD)/line_release PROBE_JOBS=$(THREADS) tests/probes/line_release.sh $(LINE_RELEASE_SWEEPS)

# Prove the surviving mutants equivalent, each beside its negative control
mutant-proofs:
	PROOF_BUILD=$(abspath $(BUILD))/proofs tb/mutant_proofs.sh $(MUTANT_PROOFS)

# Survivors that no run catches yet, each listed in the testbench guide's known weaknesses
FLUSH_MUTANTS_INGRESS_LISTED ?= 103
FLUSH_MUTANTS_RETURN_LISTED ?= 28 98

# Flush mutants 28 and 98 of the top, each on its own copy of the RTL, against the bench run that
# must catch it
flush-mutants-return:
	FLUSH_MUTANTS_BUILD=$(TEST_BUILD)/flush_mutants_return FLUSH_MUTANTS_JOBS=$(THREADS) \
	  FLUSH_MUTANTS_LISTED="$(FLUSH_MUTANTS_RETURN_LISTED)" \
	  tests/flush_mutants/return.sh $(FLUSH_MUTANTS)

# Flush mutants 103 and 107 of the top, each of which the reset_line run must fail
flush-mutants:
	FLUSH_MUTANTS_BUILD=$(TEST_BUILD)/flush_mutants_ingress FLUSH_MUTANTS_JOBS=$(THREADS) \
	  FLUSH_MUTANTS_LISTED="$(FLUSH_MUTANTS_INGRESS_LISTED)" \
	  tests/flush_mutants/ingress.sh

# The slice's line configuration mutant in a copy of the RTL, which the delimiter run must catch
config-mutant:
	CONFIG_MUTANT_BUILD=$(TEST_BUILD)/config_mutant CONFIG_MUTANT_JOBS=$(THREADS) tests/config_mutant.sh

# Switch a channel's rate in the top, then the routed slice with the delays of both corners
RATE_SWITCH_BUILD ?= $(TEST_BUILD)/rate_switch
RATE_SWITCH_LINE_MIN_PS ?= 620.6
RATE_SWITCH_MAC_MIN_PS ?= 1280
RATE_SWITCH_NETLIST ?= $(BUILD)/rxpcs_slice/final/final.v
RATE_SWITCH_SPEF ?= $(BUILD)/rxpcs_slice/final/final.spef

rate-switch:
	RATE_SWITCH_BUILD=$(RATE_SWITCH_BUILD) RATE_SWITCH_LINE_MIN_PS=$(RATE_SWITCH_LINE_MIN_PS) \
	  RATE_SWITCH_MAC_MIN_PS=$(RATE_SWITCH_MAC_MIN_PS) tests/rate_switch/run.sh $(RATE_SWITCH_CHANNELS)

rate-switch-sdf:
	@RATE_SWITCH_BUILD=$(RATE_SWITCH_BUILD) RATE_SWITCH_NETLIST=$(abspath $(RATE_SWITCH_NETLIST)) \
	  RATE_SWITCH_SPEF=$(abspath $(RATE_SWITCH_SPEF)) RATE_SWITCH_SLOW_LIBS='$(CELL_LIBS)' \
	  RATE_SWITCH_FAST_LIBS='$(subst _SS_,_FF_,$(CELL_LIBS))' tests/rate_switch/netlist_run.sh

# Shift the chains of the routed netlist, at the top with the routed slice in every copy
SCAN_SHIFT_NETLIST ?= $(OUT)/final/final.v
SCAN_SHIFT_CHAINS ?= $(OUT)/place/scan_chains.json
SCAN_SHIFT_SLICE_NETLIST ?= $(BUILD)/rxpcs_slice/final/final.v
SCAN_SHIFT_SLICE_CHAINS ?= $(BUILD)/rxpcs_slice/place/scan_chains.json
SCAN_SHIFT_SLICE = $(if $(filter rxpcs_top,$(LEVEL)),$(SCAN_SHIFT_SLICE_NETLIST) $(SCAN_SHIFT_SLICE_CHAINS))

scan-shift:
	SCAN_SHIFT_BUILD=$(TEST_BUILD)/scan_shift tests/scan_shift/run.sh $(LEVEL) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_SLICE)

# The register block's counters: saturation and the two inputs of RET_DROPPED
eco-unit:
	REGISTERS_BUILD=$(TEST_BUILD)/eco/unit tests/eco/run.sh $(abspath rtl)

# Mutants of the saturation compare, each of which the register block bench must fail
eco-mutants:
	python3 tests/eco/mutants.py $(abspath rtl) $(TEST_BUILD)/eco/mutants
