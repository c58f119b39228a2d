#!/usr/bin/env bash
# FIFO flush mutants on the top testbench
set -u

root=$(cd "$(dirname "$0")/.." && cd .. && pwd)
build=${FLUSH_MUTANTS_BUILD:-$root/build/flush_mutants}
jobs=${FLUSH_MUTANTS_JOBS:-4}

# Survivors listed in the testbench guide's known weaknesses, which must survive
listed=${FLUSH_MUTANTS_LISTED:-}
cd "$root"

# mutant, instance, FIFO width and the run that must catch it
mutants=(
  "28 u_slice_6 136 ${FLUSH_MUTANTS_RUN_28:-reset_cfg}"
  "98 u_slice_0 129 ${FLUSH_MUTANTS_RUN_98:-reset_core}"
)
if [ $# -gt 0 ]; then
  selected=()
  for entry in "${mutants[@]}"; do
    for number in "$@"; do
      [ "${entry%% *}" = "$number" ] && selected+=("$entry")
    done
  done
  mutants=("${selected[@]}")
fi
if [ ${#mutants[@]} -eq 0 ]; then
  echo "flush mutants: no mutant selected from '$*'" >&2
  exit 1
fi

read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "flush mutants: no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}'" >&2
  exit 1
fi
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cells=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)
models=(models/fakeram7_64x256.sv models/fakeram_256x128.sv)
for file in "${models[@]}" tests/cases/reset_phases_return/phases.txt; do
  if [ ! -f "$file" ]; then
    echo "flush mutants: $file is missing" >&2
    exit 1
  fi
done

# Replace one text in a file, and fail unless it occurs exactly once
replace_once() {
  python3 - "$@" << 'PYTHON'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"flush mutants: {old!r} occurs {count} times in {path}")
open(path, "w").write(text.replace(old, new))
PYTHON
}

# Copy the RTL, with mutant NUMBER in the FIFO of WIDTH in INSTANCE only
make_copy() {
  local name=$1 number=${2:-} instance=${3:-} width=${4:-}
  local copy=$build/$name/rtl
  rm -rf "$build/$name"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy"/
  [ -z "$number" ] && return 0
  sed -e "s/^module async_fifo #(/module async_fifo_mutant_$number #(/" rtl/async_fifo.sv > "$copy/async_fifo_mutant_$number.sv"
  if [ "$number" = 28 ]; then
    replace_once "$copy/async_fifo_mutant_$number.sv" '(write_pending & ~write_flush);' "(write_pending & 1'b0);" || return 1
  else
    replace_once "$copy/async_fifo_mutant_$number.sv" '(write_pending & ~write_flush);' "(write_pending & ~1'b1);" || return 1
  fi
  sed -e "s/^module rxpcs_slice #(/module rxpcs_slice_mutant_$number #(/" rtl/rxpcs_slice.sv > "$copy/rxpcs_slice_mutant_$number.sv"
  replace_once "$copy/rxpcs_slice_mutant_$number.sv" "  async_fifo #(
    .WIDTH($width)," "  async_fifo_mutant_$number #(
    .WIDTH($width)," || return 1
  replace_once "$copy/rxpcs_top.sv" "  rxpcs_slice $instance (" "  rxpcs_slice_mutant_$number $instance (" || return 1
}

# Build the bench on a copy, with the probe bound into every FIFO
build_copy() {
  local name=$1
  local copy=$build/$name/rtl
  local sources=("$copy/rxpcs_pkg.sv")
  for file in "$copy"/*.sv; do
    [ "$file" = "$copy/rxpcs_pkg.sv" ] || sources+=("$file")
  done
  echo "flush mutants: building $name"
  if ! "${simulator[@]}" --binary --timing -j "$jobs" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
      -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/$name/obj" --top-module rxpcs_tb \
      "${sources[@]}" "${models[@]}" "${cells[@]}" tb/rxpcs_tb_pkg.sv tb/rxpcs_tb.sv tests/flush_mutants/probe.sv \
      > "$build/$name/build.log" 2>&1; then
    grep -m 5 '%Error' "$build/$name/build.log" >&2
    echo "flush mutants: build of $name failed, see $build/$name/build.log" >&2
    return 1
  fi
}

# Run a test from the project root, as sign-off does; 0 when it passes
run_test() {
  local name=$1 test=$2
  local log=$build/$name/$test.log
  local begin ms last
  begin=$(date +%s%N)
  "$build/$name/obj/Vrxpcs_tb" "+test=$test" +period_ns=1 > "$log" 2>&1
  local status=$?
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  last=$(grep -v -e '^- ' -e '^PROBE' "$log" | tail -n 1)
  echo "flush mutants: $name $test took $ms ms, $(grep -c '^PROBE' "$log") probe hits, last line: $last"
  [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"
}

failed=0

# The unmutated copy must pass every run
make_copy unmutated || exit 1
build_copy unmutated || exit 1
for entry in "${mutants[@]}"; do
  read -r number instance width test <<< "$entry"
  if run_test unmutated "$test"; then
    grep -h '^PROBE' "$build/unmutated/$test.log" | grep "$instance" | sed 's/^/    /'
  else
    echo "flush mutants: unmutated copy fails $test:"
    grep -h -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$build/unmutated/$test.log" | head -n 10 | sed 's/^/    /'
    failed=$(( failed + 1 ))
  fi
done

# Each mutant must fail its run
for entry in "${mutants[@]}"; do
  read -r number instance width test <<< "$entry"
  name=mutant_$number
  if ! make_copy "$name" "$number" "$instance" "$width" || ! build_copy "$name"; then
    failed=$(( failed + 1 ))
    continue
  fi
  if run_test "$name" "$test"; then
    if [[ " $listed " == *" $number "* ]]; then
      echo "flush mutants: mutant $number ($instance) survives $test, a listed miss"
    else
      echo "flush mutants: mutant $number ($instance) survives $test"
      failed=$(( failed + 1 ))
    fi
  elif [[ " $listed " == *" $number "* ]]; then
    echo "flush mutants: mutant $number ($instance) caught by $test, but it is listed as a miss"
    failed=$(( failed + 1 ))
  else
    echo "flush mutants: mutant $number ($instance) caught by $test:"
    grep -h -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$build/$name/$test.log" | head -n 10 | sed 's/^/    /'
  fi
done

echo "flush mutants: listed misses: ${listed:-none}, $failed failed"
[ "$failed" -eq 0 ]
