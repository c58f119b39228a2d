#!/usr/bin/env bash
# Register block counter bench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
build=${REGISTERS_BUILD:-$root/build/sim/eco/unit}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make eco-unit sets it)"
  echo "BENCH FAIL (no simulator)"
  exit 1
fi
if [ ! -f "$rtl/axil_registers.sv" ]; then
  echo "no register block in $rtl"
  echo "BENCH FAIL (no RTL)"
  exit 1
fi

# Build against the given RTL, with the kit's cell models last, since they set a timescale
echo "registers bench: building $rtl/axil_registers.sv in $build"
if ! "${simulator[@]}" --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_registers_eco1 -Mdir "$build" -o Vtb_registers_eco1 \
    "$rtl/rxpcs_pkg.sv" \
    "$rtl/sync_cell.sv" \
    "$rtl/reset_synchronizer.sv" \
    "$rtl/clock_select.sv" \
    "$rtl/clock_divider.sv" \
    "$rtl/axil_registers.sv" \
    "$root/tests/eco/tb_registers_eco1.sv" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "BENCH FAIL (build)"
  exit 1
fi

# Run it, and pass only on a closing BENCH PASS
echo "registers bench: running"
start=$(date +%s%N)
timeout 600 "$build/Vtb_registers_eco1" > "$build/run.log" 2>&1
grep -v '^- ' "$build/run.log"
echo "registers bench: run took $(( ($(date +%s%N) - start) / 1000000 )) ms"
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/run.log" | tail -n 1)" = "BENCH PASS" ] \
    && ! grep -q -e '^ERROR' -e 'BENCH FAIL' "$build/run.log"; then
  exit 0
fi
grep -q '^BENCH FAIL' "$build/run.log" || echo "BENCH FAIL (stopped without a verdict)"
exit 1
