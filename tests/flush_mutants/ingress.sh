#!/usr/bin/env bash
# Flush mutants against the top testbench
# Usage: ingress.sh [RUN], default reset_line. The run must pass on a copy of rtl/ and fail on each mutant.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FLUSH_MUTANTS_BUILD:-$root/build/flush_mutants}
run=${1:-reset_line}
read -ra mutants <<< "${FLUSH_MUTANTS:-103 107}"

# Survivors listed in the testbench guide's known weaknesses, which must survive
listed=${FLUSH_MUTANTS_LISTED:-}
cd "$root"

read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "flush mutants: FAIL, no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make flush-mutants sets it)"
  exit 1
fi
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# Build the testbench on one copy of the RTL and run the test as sign-off does
run_copy() {
  local variant=$1 dest=$build/$1
  local sources=("$dest/rtl/rxpcs_pkg.sv") file begin
  for file in "$dest"/rtl/*.sv; do
    [ "$file" = "$dest/rtl/rxpcs_pkg.sv" ] || sources+=("$file")
  done
  if ! "${simulator[@]}" --binary --timing -j "${FLUSH_MUTANTS_JOBS:-4}" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
      -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dest/obj" --top-module rxpcs_tb \
      "${sources[@]}" models/fakeram7_64x256.sv models/fakeram_256x128.sv "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v \
      tb/rxpcs_tb_pkg.sv tb/rxpcs_tb.sv > "$dest/build.log" 2>&1; then
    grep -m 5 '%Error' "$dest/build.log"
    echo "flush mutants: FAIL, the build of $variant failed, see $dest/build.log"
    exit 1
  fi
  begin=$(date +%s%N)
  "$dest/obj/Vrxpcs_tb" "+test=$run" +period_ns=1 > "$dest/$run.log" 2>&1
  echo "flush mutants: $run on $variant took $(( ($(date +%s%N) - begin) / 1000000 )) ms"
}

verdict() {
  grep -v '^- ' "$build/$1/$run.log" | tail -n 1
}

# The unmutated copy must pass, or a failure below would prove nothing
"$root/tests/flush_mutants/derive.sh" design "$build/design" || exit 1
run_copy design
if [ "$(verdict design)" != "BENCH PASS" ]; then
  grep -e '^ERROR' -e '^BENCH' "$build/design/$run.log" | head -n 5
  echo "flush mutants: FAIL, $run fails on the unmutated copy"
  exit 1
fi

# Each mutant must fail with errors of the testbench
survived=0
for mutant in "${mutants[@]}"; do
  "$root/tests/flush_mutants/derive.sh" "$mutant" "$build/$mutant" || exit 1
  run_copy "$mutant"
  grep '^ERROR' "$build/$mutant/$run.log" | head -n 5
  grep '^BENCH' "$build/$mutant/$run.log" | tail -n 1
  if [ "$(verdict "$mutant")" = "BENCH PASS" ] || ! grep -q '^ERROR' "$build/$mutant/$run.log"; then
    if [[ " $listed " == *" $mutant "* ]]; then
      echo "flush mutants: mutant $mutant survives $run, a listed miss"
    else
      echo "flush mutants: mutant $mutant survives $run"
      survived=$(( survived + 1 ))
    fi
  elif [[ " $listed " == *" $mutant "* ]]; then
    echo "flush mutants: mutant $mutant caught by $run, but it is listed as a miss"
    survived=$(( survived + 1 ))
  else
    echo "flush mutants: mutant $mutant caught by $run"
  fi
done
echo "flush mutants: ${#mutants[@]} mutants, listed misses: ${listed:-none}, $survived failed"
[ "$survived" -eq 0 ]
