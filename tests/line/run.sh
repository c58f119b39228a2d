#!/usr/bin/env bash
# Line-side units testbench
set -euo pipefail

cd "$(dirname "$0")/../.."
build="${LINE_BUILD:-build/line/bench}"
mkdir -p "$build"

# take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make unit-line sets it)"
  echo "BENCH FAIL"
  exit 1
fi

# lint both units; the package holds constants for every unit, so its unused ones are not reported
echo "lint: delimiter_correlator and block_aligner"
printf '`verilator_config\nlint_off -rule UNUSEDPARAM -file "*/rxpcs_pkg.sv"\n' > "$build/package.vlt"
for unit in delimiter_correlator block_aligner; do
  "${simulator[@]}" --lint-only -Wall "$build/package.vlt" rtl/rxpcs_pkg.sv "rtl/$unit.sv" --top-module "$unit"
done

# build the testbench
echo "build: $build"
"${simulator[@]}" --binary --timing --timescale 1ps/1ps -j 4 --top-module line_tb -Mdir "$build" -o line_tb \
  rtl/rxpcs_pkg.sv rtl/delimiter_correlator.sv rtl/block_aligner.sv tests/line/line_tb.sv > "$build/build.log"

# run it; only a closing BENCH PASS passes
echo "run: line_tb"
timeout 300 "$build/line_tb" | tee "$build/run.log"
if [ "$(grep -E '^BENCH (PASS|FAIL)$' "$build/run.log" | tail -n 1)" != "BENCH PASS" ]; then
  exit 1
fi
