#!/usr/bin/env bash
# Scan shift simulation of a gate netlist
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
start=$(date +%s)

fail() {
  echo "scan-shift: $1"
  echo "scan-shift: FAIL"
  exit 1
}

# Check the arguments
usage="usage: run.sh LEVEL NETLIST CHAINS_JSON [SLICE_NETLIST SLICE_CHAINS_JSON]"
level=${1:-}
case "$level:$#" in
  rxpcs_slice:3 | rxpcs_top:5) ;;
  rxpcs_top:*) fail "the top needs the slice's netlist and chains as well; $usage" ;;
  *) fail "$usage" ;;
esac
inputs=()
for input in "${@:2}"; do
  [ -s "$input" ] || fail "no file $input"
  inputs+=("$(readlink -f "$input")")
done
netlist=${inputs[0]}
chains=${inputs[1]}
slice_arguments=()
if [ "$level" = rxpcs_top ]; then
  slice_arguments=(--slice-netlist "${inputs[2]}" --slice-chains "${inputs[3]}")
fi
build=${SCAN_SHIFT_BUILD:-$root/build/sim/scan_shift}/$level
rm -rf "$build"
mkdir -p "$build"
echo "scan-shift: $level, netlist $netlist, chains $chains, work in $build"

# Take the simulator's Verilator-style command from make
read -ra simulator <<< "${SIMULATOR_BUILD:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  fail "no simulator: SIMULATOR_BUILD is '${SIMULATOR_BUILD:-}' (make scan-shift sets it)"
fi
command -v yosys > /dev/null || fail "yosys is not installed"

# Spoil a copy of the inputs on request, to see the check fail
fault=${SCAN_SHIFT_FAULT:-}
if [ -n "$fault" ]; then
  python3 "$here/scan_shift.py" fault "$fault" --netlist "$netlist" --chains "$chains" --folder "$build/fault" \
    || fail "could not make fault $fault"
  netlist=$build/fault/netlist.v
  chains=$build/fault/scan_chains.json
  echo "scan-shift: fault $fault injected, so this run must end in FAIL"
fi

# Turn the kit's Liberty functions into cell models
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=("${FLOW_HOME:-}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_"$vt"_SS_nldm_2*.lib*)
done
reads=""
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no Liberty $library (is FLOW_HOME set?)"
  reads+="read_liberty -ignore_miss_func $library; "
done
echo "scan-shift: cell models from ${#libraries[@]} Liberty files"
yosys -q -l "$build/models.log" -p "$reads write_verilog -noattr $build/kit_cells.v" > /dev/null 2>&1 \
  || fail "the Liberty reader failed, see $build/models.log"

# Write the instance, the stimulus and the chain table
python3 "$here/scan_shift.py" prepare --level "$level" --netlist "$netlist" --chains "$chains" \
  "${slice_arguments[@]}" --kit-models "$build/kit_cells.v" --folder "$build" || fail "could not prepare the run"
netlists=("$netlist")
[ "$level" = rxpcs_top ] && netlists+=("${inputs[2]}")
mapfile -t macros < "$build/macros.f"

# Build the testbench; the netlist runs without delays, from a random state
echo "scan-shift: building, log in $build/build.log"
timeout 3600 "${simulator[@]}" --binary --timing -j 2 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/obj" --top-module tb_scan_shift -I"$build" -I"$here" \
  "$build/kit_cells.v" "$build/kit_extra.sv" "${macros[@]}" "${netlists[@]}" "$here/tb_scan_shift.sv" \
  > "$build/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "build time-out after 3600 s"
if [ $status -ne 0 ] || [ ! -x "$build/obj/Vtb_scan_shift" ]; then
  grep -m 5 -i 'error' "$build/build.log"
  fail "build failed with exit $status, see $build/build.log"
fi
echo "scan-shift: built in $(( $(date +%s) - start )) s"

# Shift every chain at once
timeout 1800 "$build/obj/Vtb_scan_shift" +verilator+rand+reset+2 +verilator+seed+1 \
  +stimulus="$build/stimulus.mem" +response="$build/response.txt" 2>&1 | tee "$build/run.log" | grep '^scan-shift'
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "simulation time-out after 1800 s"
[ $status -eq 0 ] || fail "simulation exit $status, see $build/run.log"
grep -q '^scan-shift: [0-9]* clocks simulated' "$build/run.log" || fail "the simulation stopped early, see $build/run.log"

# Compare each chain's output with its input
python3 "$here/scan_shift.py" check --table "$build/chains.json" --stimulus "$build/stimulus.mem" \
  --response "$build/response.txt"
status=$?
echo "scan-shift: $(( $(date +%s) - start )) s in all"
[ $status -eq 0 ] || fail "a chain failed or could not be checked"
echo "scan-shift: PASS"
