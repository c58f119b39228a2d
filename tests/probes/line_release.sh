#!/usr/bin/env bash
# Line release sweep
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${LINE_RELEASE_BENCH:-$root/tb}
build=${PROBE_BUILD:-$root/build/sim/line_release}
jobs=${PROBE_JOBS:-3}
sweeps=(release core bounds later mid events)
if [ $# -gt 0 ]; then
  sweeps=("$@")
fi
cd "$root"
mkdir -p "$build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  echo "line release: FAIL, no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make line-release-figures sets it)"
  exit 1
fi

# Check the sweep names
for sweep in "${sweeps[@]}"; do
  case $sweep in
    release | core | bounds | later | mid | events) ;;
    *)
      echo "line release: FAIL, unknown sweep $sweep (release, core, bounds, later, mid, events)"
      exit 1 ;;
  esac
done

# Build the bench once
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=(rtl/rxpcs_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/rxpcs_pkg.sv ] || sources+=("$file")
done
cells=("$stdcell"/asap7sc7p5t_*_RVT_TT_*.v)
echo "line release: building $bench/rxpcs_tb.sv in $build"
start=$(date +%s)
if ! "${simulator[@]}" --binary --timing -j "$jobs" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
    -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --top-module rxpcs_tb \
    "${sources[@]}" models/fakeram7_64x256.sv models/fakeram_256x128.sv "${cells[@]}" \
    "$bench/rxpcs_tb_pkg.sv" "$bench/rxpcs_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "line release: FAIL, build failed, see $build/build.log"
  exit 1
fi
echo "line release: built in $(( $(date +%s) - start )) s"

# List the runs, one line of plusargs each
# A run carries eight cases at one phase: the channels take the values of a list in channel order.
# Every bit offset of the delimiter's first bit in its pin word (0 to 31) is run at every point, and
# the line release is placed at several fractions of a pin period before pin edge 1, near both ends
# of the period included. The delays are stepped finely so that, with the phases, the core release
# falls at many points of both clocks' periods.
steps() {
  LC_ALL=C seq "$@"
}

groups=("+offset=0,1,2,3,4,5,6,7" "+offset=8,9,10,11,12,13,14,15" "+offset=16,17,18,19,20,21,22,23"
        "+offset=24,25,26,27,28,29,30,31")
releases="0.01 0.5 0.99"
runs=$build/runs.txt
for sweep in "${sweeps[@]}"; do
  case $sweep in
    release)
      # The line reset alone: pin edges 1 to 8 of a start delimiter, one offset a run
      for rate in 25 10; do
        for phase in $(steps 0 0.05 0.99); do
          for release in 0.125 0.375 0.625 0.875; do
            for offset in $(steps 0 31); do
              echo "+test=probe_line_release +rate=$rate +phase=$phase +release=$release +n=1,2,3,4,5,6,7,8 +offset=$offset"
            done
          done
        done
      done ;;
    core)
      # The core released T ns after the line, start delimiter at the pin edge from which the line
      # reset alone always finds it (6 at 25G, 4 at 10G)
      for phase in $(steps 0 0.2 0.99); do
        for release in $releases; do
          for group in "${groups[@]}"; do
            for core in $(steps 10 0.1 18); do
              echo "+test=probe_line_release +rate=25 +phase=$phase +release=$release +core_ns=$core +n=6 $group"
            done
            for core in $(steps 25 0.1 42); do
              echo "+test=probe_line_release +rate=10 +phase=$phase +release=$release +core_ns=$core +n=4 $group"
            done
          done
        done
      done ;;
    bounds)
      # Both ends of the core sweep's window, and the later sweep's bound for the first pin edge,
      # finer: the line release just after pin edge 0 and just before pin edge 1, 20 phases, and the
      # delay in steps of 0.05 ns
      for phase in $(steps 0 0.05 0.99); do
        for release in 0.001 0.999; do
          for core in $(steps 12.5 0.05 13.5) $(steps 15 0.05 16); do
            echo "+test=probe_line_release +rate=25 +phase=$phase +release=$release +core_ns=$core +n=6 ${groups[0]}"
          done
          for core in $(steps 30.5 0.05 31.5) $(steps 34.5 0.05 36); do
            echo "+test=probe_line_release +rate=10 +phase=$phase +release=$release +core_ns=$core +n=4 ${groups[0]}"
          done
          # The delay from which a codeword that begins at the first pin edge after the core release
          # is always received
          for core in $(steps 5 0.05 8); do
            echo "+test=probe_line_release +rate=25 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=-1 ${groups[0]}"
          done
          for core in $(steps 13 0.05 18); do
            echo "+test=probe_line_release +rate=10 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=-1 ${groups[0]}"
          done
        done
      done ;;
    later)
      # The first codeword counted from the pin edge after the later release: core first (T <= 0)
      # with delimiters at pin edges 4 to 7 (2 to 5 at 10G), line first with a short delay at pin
      # edges 3 to 6 (1 to 4), and line first with a longer delay at pin edges -3 to 0
      for phase in $(steps 0 0.2 0.99); do
        for release in $releases; do
          for group in "${groups[@]}"; do
            for n in 4 5 6 7; do
              for core in $(steps -6 0.25 0); do
                echo "+test=probe_line_release +rate=25 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=$n $group"
              done
            done
            for n in 3 4 5 6; do
              for core in $(steps 0.25 0.25 6); do
                echo "+test=probe_line_release +rate=25 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=$n $group"
              done
            done
            for n in -3 -2 -1 0; do
              for core in $(steps 3 0.25 12); do
                echo "+test=probe_line_release +rate=25 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=$n $group"
              done
            done
            for n in 2 3 4 5; do
              for core in $(steps -12 0.5 0); do
                echo "+test=probe_line_release +rate=10 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=$n $group"
              done
            done
            for n in 1 2 3 4; do
              for core in $(steps 0.5 0.5 14); do
                echo "+test=probe_line_release +rate=10 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=$n $group"
              done
            done
            for n in -3 -2 -1 0; do
              for core in $(steps 8 0.5 24); do
                echo "+test=probe_line_release +rate=10 +phase=$phase +release=$release +core_ns=$core +n_from_later +n=$n $group"
              done
            done
          done
        done
      done ;;
    mid)
      # Codeword 2 of each burst begins 6 pin edges before to 1 after the core release's first edge
      for phase in $(steps 0 0.025 0.99); do
        for offset in $(steps 0 31); do
          echo "+test=probe_line_release +rate=25 +phase=$phase +core_ns=700 +codewords=2 +n_from_later +n=-543,-542,-541,-540,-539,-538,-537,-536 +offset=$offset"
          echo "+test=probe_line_release +rate=10 +phase=$phase +core_ns=1750 +codewords=2 +n_from_later +n=-543,-542,-541,-540,-539,-538,-537,-536 +offset=$offset"
        done
      done ;;
    events)
      for phase in $(steps 0 0.1 0.99); do
        for at in 0.125 0.375 0.625 0.875; do
          for kind in 0 1; do
            for group in "${groups[@]}"; do
              for gap in $(steps 0 1 14); do
                echo "+test=probe_line_events +rate=25 +phase=$phase +at=$at +gap=$gap +kind=$kind $group"
              done
              for gap in $(steps 0 1 12); do
                echo "+test=probe_line_events +rate=10 +phase=$phase +at=$at +gap=$gap +kind=$kind $group"
              done
            done
          done
        done
      done ;;
  esac
done > "$runs"
total=$(wc -l < "$runs")
echo "line release: $total runs of sweeps ${sweeps[*]}, $jobs at a time"

# Run them, each into its own log
logs=$build/logs
rm -rf "$logs"
mkdir -p "$logs"
run_one() {
  "$build/obj/Vrxpcs_tb" +period_ns=1 $2 > "$logs/$1.log" 2>&1
  echo $? > "$logs/$1.rc"
}

start=$(date +%s)
index=0
running=0
while IFS= read -r plusargs; do
  index=$(( index + 1 ))
  run_one "$index" "$plusargs" &
  running=$(( running + 1 ))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$(( running - 1 ))
  fi
  if [ $(( index % 500 )) -eq 0 ]; then
    echo "line release: $index of $total runs started, $(( $(date +%s) - start )) s"
  fi
done < "$runs"
wait
seconds=$(( $(date +%s) - start ))
echo "line release: $total runs in $seconds s"

# Judge every run: exit 0, a result line for each channel and BENCH PASS last
results=$build/results.txt
: > "$results"
failed=0
index=0
while IFS= read -r plusargs; do
  index=$(( index + 1 ))
  log=$logs/$index.log
  status=$(cat "$logs/$index.rc" 2> /dev/null || echo none)
  lines=$(grep -c '^PROBE ' "$log")
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$status" != 0 ] || [ "$lines" -ne 8 ] || [ "$last" != "BENCH PASS" ] \
      || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    failed=$(( failed + 1 ))
    if [ "$failed" -le 10 ]; then
      echo "line release: run $index ($plusargs): exit $status, $lines result lines, last line: ${last:-none}"
      grep -m 3 -e '^ERROR' -e '%Error' "$log" | sed 's/^/    /'
    fi
    continue
  fi
  grep '^PROBE ' "$log" >> "$results"
done < "$runs"

tables=0
python3 tests/probes/line_release_tables.py "$results" || tables=1
echo "line release: results in $results"
echo "line release: $(( total - failed )) passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$tables" -eq 0 ]
