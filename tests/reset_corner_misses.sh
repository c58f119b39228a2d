#!/usr/bin/env bash
# Listed miss of the MAC reset counts
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=${CUT_BENCH_SOURCES:-$root/tb}
build=${BENCH_BUILD:-$root/build/sim/reset_corner_misses}
test=reset_mac_counts
cd "$root"
mkdir -p "$build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "reset corner misses: FAIL, no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make reset-corner-misses sets it)"
  exit 1
fi
if [ ! -f "$bench/rxpcs_tb.sv" ] || [ ! -f "$bench/rxpcs_tb_pkg.sv" ]; then
  echo "reset corner misses: FAIL, no testbench in $bench"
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

echo "reset corner misses: building $bench/rxpcs_tb.sv with $rtl/ in $build"
start=$(date +%s)
if ! "${simulator[@]}" --binary --timing -j "${BENCH_JOBS:-3}" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --top-module rxpcs_tb \
    "${sources[@]}" models/fakeram7_64x256.sv models/fakeram_256x128.sv "${cells[@]}" \
    "$bench/rxpcs_tb_pkg.sv" "$bench/rxpcs_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "reset corner misses: FAIL, build failed, see $build/build.log"
  exit 1
fi
echo "reset corner misses: built in $(( $(date +%s) - start )) s"

# Run the test as sign-off runs the others
log=$build/$test.log
begin=$(date +%s%N)
"$build/obj/Vrxpcs_tb" "+test=$test" +period_ns=1 > "$log" 2>&1
echo "reset corner misses: $test took $(( ($(date +%s%N) - begin) / 1000000 )) ms"
grep -e '^ERROR' -e '^BENCH' "$log"
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$last" = "BENCH PASS" ]; then
  echo "reset corner misses: FAIL, $test passed, so RET_DROPPED now counts the cleared payloads and the miss is no longer listed"
  exit 1
fi
if ! [[ "$last" =~ ^BENCH\ FAIL\ $test:\ [0-9]+\ errors$ ]]; then
  echo "reset corner misses: FAIL, $test did not end with its error count: ${last:-no output}"
  exit 1
fi

# Every error must be a channel's RET_DROPPED short by exactly its cleared payloads
misses=0
others=0
while IFS= read -r line; do
  if [[ "$line" =~ ch([0-7])\ RET_DROPPED:\ expected\ ([0-9]+)\ got\ ([0-9]+)$ ]]; then
    channel=${BASH_REMATCH[1]}
    short=$(( BASH_REMATCH[2] - BASH_REMATCH[3] ))
    cleared=$(sed -nE "s/.*: ch$channel: .* ([0-9]+) payloads cleared from the payload buffer$/\1/p" "$log")
    if [ -n "$cleared" ] && [ "$cleared" -gt 0 ] && [ "$short" -eq "$cleared" ]; then
      misses=$(( misses + 1 ))
      continue
    fi
    echo "reset corner misses: ch$channel RET_DROPPED is short by $short, but ${cleared:-no} payloads were cleared"
  fi
  others=$(( others + 1 ))
done < <(grep '^ERROR' "$log")

# Every channel that had a payload cleared must show the miss
channels=$(grep -cE ': ch[0-7]: .* [1-9][0-9]* payloads cleared from the payload buffer$' "$log")
if [ "$others" -gt 0 ] || [ "$misses" -eq 0 ] || [ "$misses" -ne "$channels" ]; then
  echo "reset corner misses: FAIL, $test failed for another reason ($misses listed misses on $channels channels with cleared payloads, $others other errors)"
  exit 1
fi
echo "reset corner misses: PASS, listed miss on $misses channels: RET_DROPPED leaves out every payload cleared from the payload buffer"
