#!/usr/bin/env bash
# Slice unit benches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SLICE_BUILD:-$root/build/slice}
mode=${1:-normal}
passed=0
failed=0
cd "$root" || exit 1
mkdir -p "$build"

report() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1"
  fi
}

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make unit-slice sets it)"
  report simulator fail
  echo "$passed passed, $failed failed"
  exit 1
fi

# The kit's models of the three cells the RTL instantiates: ICGx1, OR2x2 and AO22x2.
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
kit_models="$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v"
for model in $kit_models; do
  if [ ! -f "$model" ]; then
    echo "missing kit model $model (is FLOW_HOME set?)"
    report "kit models" fail
    echo "$passed passed, $failed failed"
    exit 1
  fi
done

rtl="rtl/rxpcs_pkg.sv rtl/sync_cell.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv rtl/clock_or.sv
     rtl/clock_select.sv rtl/glitch_free_clock_mux.sv rtl/async_fifo.sv rtl/idle_reinserter.sv
     rtl/event_synchronizer.sv rtl/slice_control.sv rtl/delimiter_correlator.sv rtl/block_aligner.sv
     rtl/rxpcs_slice.sv"
options="--binary --timing -j 4 --unroll-count 16 --output-split 20000 -CFLAGS -O1 -Wno-fatal --timescale 1ns/1ps"

# build BENCH TOP FILES...
# The kit's models go last, because their `timescale 1ns/10ps would otherwise carry over into the
# files after them and round the bench's 0.621 ns half period to 0.62 ns.
build_bench() {
  local name=$1 top=$2
  shift 2
  echo "building $name"
  if ! "${simulator[@]}" $options --top-module "$top" -Mdir "$build/$name" -o bench "$@" $kit_models \
       > "$build/$name.build.log" 2>&1; then
    echo "build failed, see $build/$name.build.log"
    return 1
  fi
}

# run BENCH LABEL EXPECT PLUSARGS...: EXPECT is pass, or fail for an injected fault
run_bench() {
  local name=$1 label=$2 expect=$3
  shift 3
  local log=$build/$name.$label.log
  echo "running $name $label"
  timeout 120 "$build/$name/bench" "$@" > "$log" 2>&1
  local verdict=fail
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    verdict=pass
  fi
  grep -e "^checked" -e "^shortest" -e "^depth" -e "ERROR" -e "%Error" -e "BENCH" "$log" | head -n 14 | sed 's/^/  /'
  if [ "$verdict" = "$expect" ]; then
    report "$name $label" pass
  else
    report "$name $label" fail
  fi
}

if [ "$mode" = faults ]; then
  echo "Gray check on plain Gray code"
  if python3 tests/slice/gray_sequence.py --plain > "$build/gray_plain.log"; then
    report "gray plain" fail
  else
    tail -n 1 "$build/gray_plain.log" | sed 's/^/  /'
    report "gray plain" pass
  fi
  build_bench mux tb_clock_mux rtl/clock_gate.sv rtl/clock_or.sv rtl/clock_select.sv \
    rtl/glitch_free_clock_mux.sv tests/slice/tb_clock_mux.sv && run_bench mux pulse fail +inject=pulse
  build_bench fifo tb_async_fifo rtl/sync_cell.sv rtl/clock_gate.sv rtl/async_fifo.sv \
    tests/slice/async_fifo_harness.sv tests/slice/tb_async_fifo.sv && run_bench fifo overwrite fail +inject=overwrite
  if build_bench slice tb_rxpcs_slice $rtl tests/slice/tb_rxpcs_slice.sv; then
    run_bench slice line fail +test=traffic +inject=line
    run_bench slice payload fail +test=traffic +inject=payload
    run_bench slice gap fail +test=traffic +inject=gap
    run_bench slice pulse fail +test=switch +inject=pulse
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

echo "Gray pointer sequence, depths 4 to 12"
if python3 tests/slice/gray_sequence.py > "$build/gray.log"; then
  tail -n 1 "$build/gray.log" | sed 's/^/  /'
  report gray pass
else
  cat "$build/gray.log"
  report gray fail
fi

echo "lint"
if "${simulator[@]}" --lint-only -Wall --timescale 1ns/1ps --top-module rxpcs_slice tests/slice/lint.vlt \
     -v ${kit_models// / -v } $rtl > "$build/lint.log" 2>&1; then
  report "lint rxpcs_slice" pass
else
  grep '%' "$build/lint.log" | head -n 20
  report "lint rxpcs_slice" fail
fi
lint_fifo=pass
for depth in 4 5 6 7 8 9 10 11 12; do
  if ! "${simulator[@]}" --lint-only -Wall --timescale 1ns/1ps --top-module async_fifo -GDEPTH=$depth -GWIDTH=136 \
       tests/slice/lint.vlt -v "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/sync_cell.sv rtl/clock_gate.sv \
       rtl/async_fifo.sv > "$build/lint_fifo_$depth.log" 2>&1; then
    grep '%' "$build/lint_fifo_$depth.log" | head -n 10
    lint_fifo=fail
  fi
done
report "lint async_fifo depths 4 to 12" $lint_fifo

build_bench mux tb_clock_mux rtl/clock_gate.sv rtl/clock_or.sv rtl/clock_select.sv \
  rtl/glitch_free_clock_mux.sv tests/slice/tb_clock_mux.sv || report "mux build" fail
if [ -x "$build/mux/bench" ]; then
  run_bench mux seed1 pass +verilator+seed+1
  run_bench mux seed2 pass +verilator+seed+2
fi

build_bench fifo tb_async_fifo rtl/sync_cell.sv rtl/clock_gate.sv rtl/async_fifo.sv \
  tests/slice/async_fifo_harness.sv tests/slice/tb_async_fifo.sv || report "fifo build" fail
if [ -x "$build/fifo/bench" ]; then
  run_bench fifo seed1 pass +verilator+seed+1
  run_bench fifo seed2 pass +verilator+seed+2
fi

build_bench slice tb_rxpcs_slice $rtl tests/slice/tb_rxpcs_slice.sv || report "slice build" fail
if [ -x "$build/slice/bench" ]; then
  run_bench slice traffic pass +test=traffic +seed=1
  run_bench slice traffic2 pass +test=traffic +seed=2
  run_bench slice switch pass +test=switch +seed=1
  run_bench slice switch2 pass +test=switch +seed=2
  run_bench slice resets pass +test=resets +seed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
