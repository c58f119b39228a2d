#!/usr/bin/env bash
# Rate switch of the routed slice with back-annotated delays
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/rate_switch
build=${RATE_SWITCH_BUILD:-$root/build/rate_switch}/netlist
netlist=${RATE_SWITCH_NETLIST:-$root/build/rxpcs_slice/final/final.v}
spef=${RATE_SWITCH_SPEF:-$root/build/rxpcs_slice/final/final.spef}
switches=${RATE_SWITCH_SWITCHES:-1}
fault=${RATE_SWITCH_SDF_FAULT:-}
start=$(date +%s)

fail() {
  echo "rate_switch: $1"
  echo "RATE SWITCH SDF FAIL"
  exit 1
}

# Check the inputs and tools
for input in "$netlist" "$spef"; do
  [ -s "$input" ] || fail "no file $input"
done
read -ra simulator <<< "${SIMULATOR_SDF:-}"
if [ ${#simulator[@]} -eq 0 ] || ! command -v "${simulator[0]}" > /dev/null; then
  fail "no simulator: SIMULATOR_SDF is '${SIMULATOR_SDF:-}' (make rate-switch-sdf sets it)"
fi
command -v sta > /dev/null || fail "sta is not installed"
[ -n "${RATE_SWITCH_SLOW_LIBS:-}" ] && [ -n "${RATE_SWITCH_FAST_LIBS:-}" ] \
  || fail "RATE_SWITCH_SLOW_LIBS and RATE_SWITCH_FAST_LIBS must list the corners' Liberty files"
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
rm -rf "$build"
mkdir -p "$build/cells"
echo "rate_switch: netlist $netlist, work in $build"

# Copy the cell models for each threshold voltage. The kit's models are RVT only, and their 10 ps
# precision would round the annotated delays, so each copy takes 1 ps.
models=()
for file in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
    asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
  [ -f "$stdcell/$file.v" ] || fail "no cell models $stdcell/$file.v (is FLOW_HOME set?)"
  for vt in R L SL; do
    sed -e 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      "$stdcell/$file.v" > "$build/cells/${file}_$vt.v"
    models+=("$build/cells/${file}_$vt.v")
  done
done
printf '%s\n' "$here/clock_pulse_probe.sv" "$here/rate_switch_netlist_tb.sv" "${models[@]}" "$netlist" \
  > "$build/files.f"

# A whole sign-off run passes the commit it started from, since its own records change the tree
commit=${RUN_COMMIT:-$(git -C "$root" describe --always --dirty 2> /dev/null)}
failed=0
for corner in slow fast; do
  libraries=RATE_SWITCH_${corner^^}_LIBS
  sdf=$build/$corner.sdf
  log=$build/$corner.log

  # Write the corner's delays from the netlist and its parasitics
  echo "rate_switch: $corner corner, writing $sdf"
  if ! NETLIST="$netlist" SPEF="$spef" LIBERTY="${!libraries}" SDF="$sdf" \
      sta -no_init -exit -threads 4 "$here/write_sdf.tcl" > "$build/${corner}_sdf.log" 2>&1; then
    grep -e '^write_sdf' -e '^Error' "$build/${corner}_sdf.log"
    fail "the delay file of the $corner corner could not be written, see $build/${corner}_sdf.log"
  fi
  grep '^write_sdf' "$build/${corner}_sdf.log" | sed 's/^/  /'

  # Spoil the file on request, to see the check fail
  if [ "$fault" = late_enable ]; then
    target='u_line_clock_mux\\\.u_gate_25\\\.u_icg\.ENA'
    [ "$(grep -c "INTERCONNECT [^ ]* $target " "$sdf")" = 1 ] \
      || fail "no single wire to the 25G line gate's enable in $sdf"
    sed -i -E "s/^( *\(INTERCONNECT [^ ]+ $target) .*$/\1 (40000::40000) (40000::40000))/" "$sdf"
    echo "rate_switch: fault late_enable: the 25G line gate's enable arrives 40 ns late, so this run must fail"
  elif [ -n "$fault" ]; then
    fail "unknown fault $fault (late_enable is the one)"
  fi

  # Switch the slice with the corner's delays: the late ones at the slow corner, the early ones at the fast
  value=$([ "$corner" = slow ] && echo max || echo min)
  if ! "${simulator[@]}" "$build/files.f" rate_switch_netlist_tb rate_switch_netlist_tb.dut "$sdf" "$value" "$log" \
      "+switches=$switches"; then
    echo "rate_switch: the $corner corner did not run"
    failed=$(( failed + 1 ))
    continue
  fi
  grep -e '^\[' -e '^ERROR' "$log" | head -n 40 | sed 's/^/  /'
  verdict=$(grep -e '^RATE SWITCH' "$log" | tail -n 1)
  if [[ "$verdict" != "RATE SWITCH PASS"* ]]; then
    echo "rate_switch: $corner corner failed: ${verdict:-no verdict}, see $log"
    failed=$(( failed + 1 ))
  fi

  # Tabulate the phases and timing checks
  if ! python3 "$here/rate_switch_result.py" --log "$log" --out "$build/$corner.result.txt" --netlist \
      --run "make rate-switch-sdf, $corner corner ($value delays)${fault:+, fault $fault}" --commit "$commit" \
      --line-min-ps 620.6 --mac-min-ps 1280; then
    echo "rate_switch: $corner corner failed its result table"
    failed=$(( failed + 1 ))
  fi
done

cat "$build"/slow.result.txt "$build"/fast.result.txt > "$build/result.txt" 2> /dev/null
echo "rate_switch: $(( $(date +%s) - start )) s in all, result in $build/result.txt"
if [ "$failed" -ne 0 ]; then
  echo "RATE SWITCH SDF FAIL"
  exit 1
fi
echo "RATE SWITCH SDF PASS"
