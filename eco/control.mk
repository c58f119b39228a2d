# Release 1.1: failing control of the equivalence proof
# The Makefile no longer includes this file: release 1.3's top is laid out from its own RTL, which
# holds these patches. The rules run at commit 55af12e, where the Makefile includes them.

ECO1_CONTROL := $(ECO1_OUT)/control
ECO1_CONTROL_JOB := $(ECO1_OUT)/equiv/control
ECO1_CONTROL_NETLIST := $(ECO1_OUT)/final/final.v
ECO1_CONTROL_REPORT := $(ECO1_OUT)/functional_eco/reports/functional_eco.txt
ECO1_CONTROL_WORD ?= 1056

# Set to 0 to prove the netlist unbroken, on which the control has to fail
ECO1_CONTROL_BREAK ?= 1

.PHONY: eco1-equiv-control

# The ECO'd netlist is read as a plain file, since its rules live in the eco1 variant alone and a
# control must not lay the top out again. The job folder is cleared first, so that no earlier answer
# counts; make's exit code is not read, since it is the same for a difference and for no answer.
eco1-equiv-control: eco-sources
	@for file in $(ECO1_CONTROL_NETLIST) $(ECO1_CONTROL_REPORT); do \
	  test -f $$file || { echo "eco1-equiv-control: FAIL, $$file is missing; make eco1 builds it"; exit 1; }; \
	done
	@rm -rf $(ECO1_CONTROL) $(ECO1_CONTROL_JOB) && mkdir -p $(ECO1_CONTROL)

# Break the word's gate in a copy
	@if [ "$(ECO1_CONTROL_BREAK)" = 1 ]; then \
	  python3 scripts/eco_control.py --netlist $(ECO1_CONTROL_NETLIST) --report $(ECO1_CONTROL_REPORT) \
	    --word $(ECO1_CONTROL_WORD) --out $(ECO1_CONTROL)/final.v; \
	else \
	  echo "eco1-equiv-control: ECO1_CONTROL_BREAK=$(ECO1_CONTROL_BREAK), copying the netlist unbroken"; \
	  cp $(ECO1_CONTROL_NETLIST) $(ECO1_CONTROL)/final.v; \
	fi
	@echo "eco1-equiv-control: lines of the copy that differ from $(ECO1_CONTROL_NETLIST):"
	@diff $(ECO1_CONTROL_NETLIST) $(ECO1_CONTROL)/final.v || true

# Prove the copy with the settings of eco1-equiv
	@start=$$(date +%s); \
	$(ECO1_MAKE) THREADS=$(THREADS) equiv-control || true; \
	echo "eco1-equiv-control: equivalence job done in $$(( $$(date +%s) - start )) s"

# Pass on a listed difference alone
	@if [ -f $(ECO1_CONTROL_JOB)/verdict.txt ]; then \
	  echo "eco1-equiv-control: FAIL, the equivalence checker found the copy equivalent:"; \
	  cat $(ECO1_CONTROL_JOB)/verdict.txt; exit 1; \
	fi
	@if [ ! -f $(ECO1_CONTROL_JOB)/mismatch.txt ]; then \
	  echo "eco1-equiv-control: FAIL, no difference listed in $(ECO1_CONTROL_JOB)/mismatch.txt" \
	    "(no answer, or the job could not run)"; \
	  exit 1; \
	fi
	@head -n 1 $(ECO1_CONTROL_JOB)/mismatch.txt
	@grep '^point: ' $(ECO1_CONTROL_JOB)/mismatch.txt

# Look for the broken word among the named points and suspects
	@awk -v first=$(ECO1_CONTROL_WORD) '/^(point|suspect): / { \
	    name = $$0; \
	    while (match(name, /counter[[_][0-9]+/)) { \
	      index_found = substr(name, RSTART + 8, RLENGTH - 8) + 0; \
	      if (index_found >= first && index_found < first + 16) { print; found = 1; break } \
	      name = substr(name, RSTART + RLENGTH); \
	    } \
	  } \
	  END { exit !found }' $(ECO1_CONTROL_JOB)/mismatch.txt > $(ECO1_CONTROL)/word.txt; \
	if [ -s $(ECO1_CONTROL)/word.txt ]; then \
	  echo "eco1-equiv-control: named in word $(ECO1_CONTROL_WORD):"; cat $(ECO1_CONTROL)/word.txt; \
	else \
	  echo "eco1-equiv-control: no named point or suspect is a register or gate of word $(ECO1_CONTROL_WORD);" \
	    "the copy differs from the ECO'd netlist in the lines listed above alone"; \
	fi
	@echo "eco1-equiv-control: PASS, the copy with word $(ECO1_CONTROL_WORD) broken is not equivalent to the patched RTL"
