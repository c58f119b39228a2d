#!/usr/bin/env bash
# Testbench of release 1.1 on the RTL of release 1.0
# The Makefile no longer uses this script, which runs at commit 55af12e
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${ECO_BENCH_SOURCES:-$root/build/rxpcs_top_eco1/src/tb}
build=${BENCH_BUILD:-$root/build/sim/eco/bench_release_1_0}
cd "$root"
mkdir -p "$build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "bench on release 1.0: FAIL, no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make eco-bench-release-1-0 sets it)"
  exit 1
fi
if ! grep -q 'tb/rxpcs_tb.sv' "$bench/../patched.txt" 2> /dev/null; then
  echo "bench on release 1.0: FAIL, no patched testbench in $bench (make eco-sources writes it)"
  exit 1
fi

# Collect release 1.0's RTL, package first, and the patched bench
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=(rtl/rxpcs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rxpcs_pkg.sv ] || sources+=("$file")
done
cells=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)

echo "bench on release 1.0: building $bench/rxpcs_tb.sv with rtl/ in $build"
start=$(date +%s)
if ! "${simulator[@]}" --binary --timing -j 4 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --top-module rxpcs_tb \
    "${sources[@]}" models/fakeram7_64x256.sv models/fakeram_256x128.sv "${cells[@]}" \
    "$bench/rxpcs_tb_pkg.sv" "$bench/rxpcs_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "bench on release 1.0: FAIL, build failed, see $build/build.log"
  exit 1
fi
echo "bench on release 1.0: built in $(( $(date +%s) - start )) s"

# Run one test as sign-off does, and print its verdict and first errors
run() {
  local log=$build/$1.log
  local begin=$(date +%s%N)
  "$build/obj/Vrxpcs_tb" "+test=$1" +period_ns=1 > "$log" 2>&1
  echo "bench on release 1.0: $1 took $(( ($(date +%s%N) - begin) / 1000000 )) ms"
  grep -e '^ERROR' -e '^BENCH' "$log" | head -n 5
}

# Control: below the top the counter reference of release 1.1 agrees with release 1.0
run malformed
if [ "$(grep -v '^- ' "$build/malformed.log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "bench on release 1.0: FAIL, malformed must pass here, so the failure below would prove nothing"
  exit 1
fi

# saturate must fail where RET_MALFORMED wraps at its 65,536th event
run saturate
first=$(grep -m 1 '^ERROR' "$build/saturate.log")
if [ "$(grep -v '^- ' "$build/saturate.log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "bench on release 1.0: FAIL, saturate passed on release 1.0"
  exit 1
fi
if ! [[ "$first" =~ ch6\ RET_MALFORMED\ after\ 65536\ events:\ expected\ 65535\ got\ 0$ ]]; then
  echo "bench on release 1.0: FAIL, saturate failed for another reason: ${first:-no ERROR line}"
  exit 1
fi
echo "bench on release 1.0: PASS, saturate failed as expected (RET_MALFORMED wrapped to 0)"
