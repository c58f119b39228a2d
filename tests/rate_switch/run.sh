#!/usr/bin/env bash
# Rate-switch simulation with clock probes
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${RATE_SWITCH_BUILD:-$root/build/rate_switch}
jobs=${BENCH_JOBS:-4}
line_minimum_ps=${RATE_SWITCH_LINE_MIN_PS:-620.6}
mac_minimum_ps=${RATE_SWITCH_MAC_MIN_PS:-1280}
channels=("$@")
if [ ${#channels[@]} -eq 0 ]; then
  channels=(3)
fi

cd "$root"
mkdir -p "$build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "rate_switch: no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make rate-switch sets it)" >&2
  echo "RATE SWITCH FAIL"
  exit 1
fi

# Sources as for the top testbench, from the checkout or from RATE_SWITCH_SOURCES
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
source_root=${RATE_SWITCH_SOURCES:-.}
echo "rate_switch: RTL and testbench from $source_root"
sources=("$source_root/rtl/rxpcs_pkg.sv")
for file in "$source_root"/rtl/*.sv; do
  [ "$file" = "$source_root/rtl/rxpcs_pkg.sv" ] || sources+=("$file")
done
for macro in fakeram7_64x256 fakeram_256x128; do
  if [ ! -f "models/$macro.sv" ]; then
    echo "rate_switch: models/$macro.sv is missing" >&2
    exit 1
  fi
  sources+=("models/$macro.sv")
done

echo "rate_switch: building in $build"
if ! "${simulator[@]}" --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --top-module rate_switch_tb \
    "${sources[@]}" "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v \
    "$source_root/tb/rxpcs_tb_pkg.sv" "$source_root/tb/rxpcs_tb.sv" tests/rate_switch/clock_pulse_probe.sv tests/rate_switch/rate_switch_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" >&2
  echo "rate_switch: build failed, see $build/build.log" >&2
  exit 1
fi

# One run per channel: switch it to 10G and back under traffic on all eight
# A whole sign-off run passes the commit it started from, since its own records change the tree
commit=${RUN_COMMIT:-$(git -C "$root" describe --always --dirty 2> /dev/null)}
rm -f "$build/result.txt"
failed=0
for channel in "${channels[@]}"; do
  log="$build/channel_$channel.log"
  echo "rate_switch: channel $channel"
  "$build/obj/Vrate_switch_tb" +test=rate_switch "+channel=$channel" +period_ns=1 > "$log" 2>&1
  grep -e '^\[' -e '^ERROR' "$log" | sed 's/^/  /'
  verdict=$(grep -e '^RATE SWITCH' "$log" | tail -n 1)
  if [[ "$verdict" != "RATE SWITCH PASS"* ]] || grep -q -e '%Error' -e 'BENCH FAIL' "$log"; then
    echo "rate_switch: channel $channel failed: ${verdict:-no verdict}, see $log"
    failed=$(( failed + 1 ))
  fi

  # Tabulate the switched slice's phases against the limits
  if ! python3 tests/rate_switch/rate_switch_result.py --log "$log" --out "$build/channel_$channel.result.txt" \
      --run "make rate-switch, channel $channel, RTL" --commit "$commit" \
      --line-min-ps "$line_minimum_ps" --mac-min-ps "$mac_minimum_ps"; then
    echo "rate_switch: channel $channel failed its result table"
    failed=$(( failed + 1 ))
  fi
  cat "$build/channel_$channel.result.txt" >> "$build/result.txt" 2> /dev/null
done

if [ "$failed" -ne 0 ]; then
  echo "RATE SWITCH FAIL"
  exit 1
fi
echo "rate_switch: result in $build/result.txt"
echo "RATE SWITCH PASS"
