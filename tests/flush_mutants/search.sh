#!/usr/bin/env bash
# Search reset phases where a flush mutant's slice differs from the design's
# Usage: search.sh MUTANT [plusargs], with MUTANT 103 or 107
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=$1
shift
build=${SEARCH_BUILD:-$root/build/flush_mutants/search}/$mutant
case $mutant in
  103) slice=rxpcs_slice_write_active ;;
  107) slice=rxpcs_slice_leave ;;
  *) echo "search: unknown mutant $mutant" >&2; exit 1 ;;
esac

read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "search: no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}'" >&2
  exit 1
fi

# Derive the mutant and build both slices side by side
"$root/tests/flush_mutants/derive.sh" "$mutant" "$build" || exit 1
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=("$build/rtl/rxpcs_pkg.sv")
for file in "$build"/rtl/*.sv; do
  [ "$file" = "$build/rtl/rxpcs_pkg.sv" ] || sources+=("$file")
done
echo "search: building in $build"
if ! "${simulator[@]}" --binary --timing -j "${SEARCH_JOBS:-2}" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= -DMUTANT_SLICE="$slice" --Mdir "$build/obj" --top-module search_tb \
    "${sources[@]}" "$root/models/fakeram7_64x256.sv" "$root/models/fakeram_256x128.sv" \
    "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v "$root/tests/flush_mutants/search_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log" >&2
  echo "search: build failed, see $build/build.log" >&2
  exit 1
fi

"$build/obj/Vsearch_tb" "$@" | tee "$build/search.log"
grep -q '^SEARCH DONE' "$build/search.log"
