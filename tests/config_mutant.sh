#!/usr/bin/env bash
# Line configuration mutant
# Usage: config_mutant.sh [RUN], default delimiter. The run must pass on rtl/ and fail on a copy whose slice
# takes the line configuration only at an edge where it differs from the edge before.
# With CONFIG_MUTANT_NO_EDIT=1 the copy is left unmutated, a control that must fail the script.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${CONFIG_MUTANT_BUILD:-$root/build/sim/config_mutant}
run=${1:-delimiter}
cd "$root"

read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "config mutant: FAIL, no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make config-mutant sets it)"
  exit 1
fi
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

# Copy the RTL and invert the stability compare of the line side
rm -rf "$build/mutant"
mkdir -p "$build/design" "$build/mutant"
cp -r rtl "$build/mutant/rtl"
pattern='assign line_config_stable = line_config == line_config_last;'
slice=$build/mutant/rtl/rxpcs_slice.sv
count=$(grep -c -F -e "$pattern" "$slice")
if [ "$count" != 1 ]; then
  echo "config mutant: FAIL, '$pattern' matches $count lines of rtl/rxpcs_slice.sv, expected 1"
  exit 1
fi
if [ "${CONFIG_MUTANT_NO_EDIT:-0}" = 1 ]; then
  echo "config mutant: copy left unmutated (CONFIG_MUTANT_NO_EDIT=1)"
else
  sed -i -e 's/assign line_config_stable = line_config == line_config_last;/assign line_config_stable = line_config != line_config_last;/' "$slice"
  if ! grep -q -F 'assign line_config_stable = line_config != line_config_last;' "$slice"; then
    echo "config mutant: FAIL, the compare in $slice was not inverted"
    exit 1
  fi
fi

# Build the testbench on one RTL folder and run the test as sign-off does
run_copy() {
  local variant=$1 rtl=$2 dest=$build/$1
  local sources=("$rtl/rxpcs_pkg.sv") file begin
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/rxpcs_pkg.sv" ] || sources+=("$file")
  done
  echo "config mutant: building the testbench on $rtl/ in $dest"
  begin=$(date +%s)
  if ! "${simulator[@]}" --binary --timing -j "${CONFIG_MUTANT_JOBS:-2}" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
      -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dest/obj" --top-module rxpcs_tb \
      "${sources[@]}" models/fakeram7_64x256.sv models/fakeram_256x128.sv "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v \
      tb/rxpcs_tb_pkg.sv tb/rxpcs_tb.sv > "$dest/build.log" 2>&1; then
    grep -m 5 '%Error' "$dest/build.log"
    echo "config mutant: FAIL, the build of $variant failed, see $dest/build.log"
    exit 1
  fi
  echo "config mutant: built $variant in $(( $(date +%s) - begin )) s"
  begin=$(date +%s%N)
  "$dest/obj/Vrxpcs_tb" "+test=$run" +period_ns=1 > "$dest/$run.log" 2>&1
  echo "config mutant: $run on $variant took $(( ($(date +%s%N) - begin) / 1000000 )) ms"
}

verdict() {
  grep -v '^- ' "$build/$1/$run.log" | tail -n 1
}

# The design must pass, or a failure of the mutant would prove nothing
run_copy design rtl
if [ "$(verdict design)" != "BENCH PASS" ]; then
  grep -e '^ERROR' -e '^BENCH' "$build/design/$run.log" | head -n 5
  echo "config mutant: FAIL, $run fails on rtl/"
  exit 1
fi

# The mutant must fail with errors of the testbench
run_copy mutant "$build/mutant/rtl"
grep '^ERROR' "$build/mutant/$run.log" | head -n 5
grep '^BENCH' "$build/mutant/$run.log" | tail -n 1
if [ "$(verdict mutant)" = "BENCH PASS" ] || ! grep -q '^ERROR' "$build/mutant/$run.log"; then
  echo "config mutant: FAIL, the mutant survives $run"
  exit 1
fi
echo "config mutant: PASS, the mutant is caught by $run"
