#!/usr/bin/env bash
# Four-state reset check
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOUR_STATE_BUILD:-$root/build/four_state}
cd "$root" || exit 1
mkdir -p "$build"
start=$(date +%s)

fail() {
  echo "four-state: $1"
  echo "four-state: FAIL"
  exit 1
}

# take the simulator's four-state command from make
read -ra simulator <<< "${SIMULATOR_RUN:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  fail "no simulator: SIMULATOR_RUN is '${SIMULATOR_RUN:-}' (make four-state sets it)"
fi

# collect the RTL, package first
sources=(rtl/rxpcs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rxpcs_pkg.sv ] || sources+=("$file")
done

# swap in the files given on the command line for the RTL files of the same name
for replacement in "$@"; do
  name=$(basename "$replacement")
  [ -f "$replacement" ] || fail "no file $replacement"
  [ -f "rtl/$name" ] || fail "$replacement replaces no file in rtl/"
  for i in "${!sources[@]}"; do
    [ "${sources[$i]}" = "rtl/$name" ] && sources[$i]=$replacement
  done
  echo "four-state: rtl/$name replaced by $replacement"
done

# The kit's models go last, because their `timescale would otherwise carry over into the RTL.
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
models=(models/fakeram_256x128.sv models/fakeram7_64x256.sv)
for cell in SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020; do
  models+=("$kit/asap7sc7p5t_$cell.v")
done
for model in "${models[@]}"; do
  [ -f "$model" ] || fail "missing model $model (is FLOW_HOME set?)"
done
printf '%s\n' "${sources[@]}" tests/four_state/tb_four_state.sv "${models[@]}" > "$build/files.f"

# compile and run at once; the SRAM models' notes on unknown controls stay in the log
echo "four-state: ${#sources[@]} RTL files, log in $build/run.log"
timeout 300 "${simulator[@]}" -f "$build/files.f" --top-module tb_four_state --timescale 1ns/1ps 2>&1 \
  | tee "$build/run.log" | grep -v ': unknown control, '
status=${PIPESTATUS[0]}
notes=$(grep -c ': unknown control, ' "$build/run.log")
echo "four-state: $notes SRAM notes on unknown controls, simulator exit $status, $(( $(date +%s) - start )) s"

# pass only on a clean exit that ends with the pass line
[ "$status" -eq 124 ] && fail "time-out after 300 s"
[ "$status" -eq 0 ] || fail "simulator exit $status"
grep -q '^FOUR-STATE PASS$' "$build/run.log" || fail "no FOUR-STATE PASS line"
grep -q 'FOUR-STATE FAIL' "$build/run.log" && fail "FOUR-STATE FAIL line"
echo "four-state: PASS"
