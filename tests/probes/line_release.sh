#!/usr/bin/env bash
# Line release sweep
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${LINE_RELEASE_BENCH:-$root/tb}
build=${PROBE_BUILD:-$root/build/sim/line_release}
jobs=${PROBE_JOBS:-3}
sweeps=(release core later mid events)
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
    release | core | later | mid | events) ;;
    *)
      echo "line release: FAIL, unknown sweep $sweep (release, core, later, mid, events)"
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
# Channels take the values of a list in channel order, so one run measures eight cases at one phase.
steps() {
  LC_ALL=C seq "$@"
}

alternate="+offset=0,31,0,31,0,31,0,31"
runs=$build/runs.txt
for sweep in "${sweeps[@]}"; do
  case $sweep in
    release)
      for rate in 25 10; do
        for phase in $(steps 0 0.025 0.99); do
          for release in 0.125 0.375 0.625 0.875; do
            for n in 1,2,3,4,5,6,7,8 9,10,11,12,13,14,15,16; do
              echo "+test=probe_line_release +rate=$rate +phase=$phase +release=$release +n=$n $alternate"
            done
          done
        done
      done ;;
    core)
      for phase in $(steps 0 0.05 0.99); do
        for core in $(steps -10 0.5 30); do
          echo "+test=probe_line_release +rate=25 +phase=$phase +core_ns=$core +n=2,3,4,5,6,8,10,12 $alternate"
        done
        for core in $(steps -30 1 70); do
          echo "+test=probe_line_release +rate=10 +phase=$phase +core_ns=$core +n=2,3,4,5,6,8,10,12 $alternate"
        done
      done ;;
    later)
      for phase in $(steps 0 0.05 0.99); do
        for n in -6,-5,-4,-3,-2,-1,0,1 2,3,4,5,6,7,8,9; do
          for core in $(steps -10 1 30); do
            echo "+test=probe_line_release +rate=25 +phase=$phase +core_ns=$core +n_from_later +n=$n $alternate"
          done
          for core in $(steps -30 2 60); do
            echo "+test=probe_line_release +rate=10 +phase=$phase +core_ns=$core +n_from_later +n=$n $alternate"
          done
        done
      done ;;
    mid)
      # Codeword 2 of each burst begins 6 pin edges before to 1 after the core release's first edge
      for phase in $(steps 0 0.025 0.99); do
        for offsets in "$alternate" "+offset=31,0,31,0,31,0,31,0"; do
          echo "+test=probe_line_release +rate=25 +phase=$phase +core_ns=700 +codewords=2 +n_from_later +n=-543,-542,-541,-540,-539,-538,-537,-536 $offsets"
          echo "+test=probe_line_release +rate=10 +phase=$phase +core_ns=1750 +codewords=2 +n_from_later +n=-543,-542,-541,-540,-539,-538,-537,-536 $offsets"
        done
      done ;;
    events)
      for phase in $(steps 0 0.05 0.99); do
        for at in 0.125 0.375 0.625 0.875; do
          for gap in $(steps 0 1 14); do
            echo "+test=probe_line_events +rate=25 +phase=$phase +at=$at +gap=$gap +kind=0,0,0,0,1,1,1,1 +offset=0,1,16,31,0,1,16,31"
          done
          for gap in $(steps 0 1 12); do
            echo "+test=probe_line_events +rate=10 +phase=$phase +at=$at +gap=$gap +kind=0,0,0,0,1,1,1,1 +offset=0,1,16,31,0,1,16,31"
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
