#!/bin/sh
# Build and run the top-level unit bench
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/bench}
# the RTL folder, rtl/ unless RTL_DIR names a copy (a mutant's)
rtl=${RTL_DIR:-$root/rtl}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
seed=${SEED:-1}
mkdir -p "$build"

# take the simulator's Verilator-style command from make
simulator=${SIMULATOR_BUILD:-}
if [ -z "$simulator" ] || ! command -v "${simulator%% *}" > /dev/null; then
  echo "no simulator: SIMULATOR_BUILD is '$simulator' (make unit-top sets it)"
  echo "BENCH FAIL (no simulator)"
  exit 1
fi

echo "top bench: building in $build"
$simulator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 \
  --top-module tb_top -Mdir "$build" -o Vtb_top \
  "$rtl/rxpcs_pkg.sv" \
  "$root/tests/top/top_bench_pkg.sv" \
  "$root/tests/top/rxpcs_slice.sv" \
  "$root/models/fakeram_256x128.sv" \
  "$root/models/fakeram7_64x256.sv" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$rtl/sync_cell.sv" \
  "$rtl/reset_synchronizer.sv" \
  "$rtl/clock_select.sv" \
  "$rtl/clock_divider.sv" \
  "$rtl/sram_256x128.sv" \
  "$rtl/sram_64x256.sv" \
  "$rtl/codeword_buffer.sv" \
  "$rtl/decoder_dispatcher.sv" \
  "$rtl/return_path.sv" \
  "$rtl/payload_buffer.sv" \
  "$rtl/axil_registers.sv" \
  "$rtl/rxpcs_top.sv" \
  "$root/tests/top/tb_top.sv" > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log"
    echo "BENCH FAIL (build)"
    exit 1
  }

echo "top bench: running with seed $seed $*"
"$build/Vtb_top" +seed="$seed" "$@" | tee "$build/run.log"
if grep -q '^BENCH PASS' "$build/run.log"; then
  exit 0
fi
grep -q '^BENCH FAIL' "$build/run.log" || echo "BENCH FAIL (stopped without a verdict)"
exit 1
