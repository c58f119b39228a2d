#!/usr/bin/env bash
# Cut payload counts
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=${CUT_BENCH_SOURCES:-$root/tb}
build=${BENCH_BUILD:-$root/build/sim/reset_mac_counts}
test=reset_mac_counts
cd "$root"
mkdir -p "$build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "reset mac counts: FAIL, no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make reset-mac-counts sets it)"
  exit 1
fi
if [ ! -f "$bench/rxpcs_tb.sv" ] || [ ! -f "$bench/rxpcs_tb_pkg.sv" ]; then
  echo "reset mac counts: FAIL, no testbench in $bench"
  exit 1
fi

# Collect the RTL, package first, and the bench
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
rtl=${CUT_RTL:-rtl}
sources=("$rtl/rxpcs_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/rxpcs_pkg.sv" ] || sources+=("$file")
done
cells=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)

echo "reset mac counts: building $bench/rxpcs_tb.sv with $rtl/ in $build"
start=$(date +%s)
if ! "${simulator[@]}" --binary --timing -j "${BENCH_JOBS:-3}" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --top-module rxpcs_tb \
    "${sources[@]}" models/fakeram7_64x256.sv models/fakeram_256x128.sv "${cells[@]}" \
    "$bench/rxpcs_tb_pkg.sv" "$bench/rxpcs_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "reset mac counts: FAIL, build failed, see $build/build.log"
  exit 1
fi
echo "reset mac counts: built in $(( $(date +%s) - start )) s"

# Run the test as sign-off runs the others
log=$build/$test.log
begin=$(date +%s%N)
"$build/obj/Vrxpcs_tb" "+test=$test" +period_ns=1 > "$log" 2>&1
echo "reset mac counts: $test took $(( ($(date +%s%N) - begin) / 1000000 )) ms"
grep -e 'payloads in RET_DROPPED$' -e '^ERROR' -e '^BENCH' "$log" | sed 's/^/  /'
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$last" != "BENCH PASS" ]; then
  echo "reset mac counts: FAIL, $test ended with '${last:-no output}', see $log"
  exit 1
fi
echo "reset mac counts: PASS, every cut payload counted once"
