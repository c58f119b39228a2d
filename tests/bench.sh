#!/usr/bin/env bash
# Top testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
jobs=${BENCH_JOBS:-4}
budget_s=40
tests=(sustained mixed reset_core reset_cfg reset_line reset_mac delimiter backpressure latency_max rate_switch malformed golden)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

cd "$root"
mkdir -p "$build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "bench: no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make bench-local sets it)" >&2
  exit 1
fi

# Collect sources: package first, then the rest of the RTL
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=(rtl/rxpcs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rxpcs_pkg.sv ] || sources+=("$file")
done

# Macro models: the project's own, else the kit's with its OR on write removed
models=()
for macro in fakeram7_64x256 fakeram_256x128; do
  if [ -f "models/$macro.sv" ]; then
    models+=("models/$macro.sv")
  elif [ -f "$FLOW_HOME/platforms/asap7/verilog/$macro.v" ]; then
    sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' \
      "$FLOW_HOME/platforms/asap7/verilog/$macro.v" > "$build/$macro.v"
    models+=("$build/$macro.v")
  else
    echo "bench: no model for $macro" >&2
    exit 1
  fi
done
cells=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)

# Build
echo "bench: building in $build"
start=$(date +%s)
if ! "${simulator[@]}" --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --top-module rxpcs_tb \
    "${sources[@]}" "${models[@]}" "${cells[@]}" tb/rxpcs_tb_pkg.sv tb/rxpcs_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" >&2
  echo "bench: build failed, see $build/build.log" >&2
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run each test from the project root, as sign-off does
passed=0
failed=0
total_ms=0
printf '%-14s %8s  %s\n' run seconds result
# Plusargs that the top's sign-off bench gives a run besides its name
declare -A extra=([malformed]=+saturate)
# With BENCH_RANDOM_SEEDS, each run starts once from each of these random power-on states of every
# register and memory, the bench's own variables included, and is named run@seed
runs=()
for test in "${tests[@]}"; do
  if [ -n "${BENCH_RANDOM_SEEDS:-}" ]; then
    for random_seed in $BENCH_RANDOM_SEEDS; do
      runs+=("$test@$random_seed")
    done
  else
    runs+=("$test")
  fi
done
for run in "${runs[@]}"; do
  test=${run%@*}
  start_state=()
  if [ "$run" != "$test" ]; then
    start_state=(+verilator+rand+reset+2 "+verilator+seed+${run#*@}")
  fi
  log="$build/$run.log"
  begin=$(date +%s%N)
  "$build/obj/Vrxpcs_tb" "+test=$test" ${extra[$test]:-} +period_ns=1 "${start_state[@]}" > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    result=pass
    passed=$(( passed + 1 ))
  else
    result="FAIL ($last)"
    failed=$(( failed + 1 ))
  fi
  printf '%-14s %8s  %s\n' "$run" "$(awk -v ms="$ms" 'BEGIN { printf "%.2f", ms / 1000 }')" "$result"
  grep -h '^FIGURE' "$log" | sed 's/^/               /'
done

# Hold the total to the budget, which sign-off sets for a Verilator build
total_s=$(awk -v ms="$total_ms" 'BEGIN { printf "%.2f", ms / 1000 }')
echo "bench: all runs took $total_s s (budget $budget_s s with Verilator)"
if [ "$(basename "${simulator[0]}")" = verilator ] && [ "$total_ms" -gt $(( budget_s * 1000 )) ]; then
  echo "bench: over the time budget"
  failed=$(( failed + 1 ))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
