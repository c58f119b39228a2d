#!/usr/bin/env bash
# Assertions in the slow clk_core of latency_max
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
cd "$root"

# Allow these assertions to fail while clk_core is slow, by instance path with the reason
declare -A allowed=(
  [rxpcs_tb.dut.u_slice_0.u_ingress_fifo]="write into a full FIFO, lost words that OVERFLOWS counts"
)

# Build and run latency_max as sign-off does
echo "asserts: latency_max with the assertions off in the slow clk_core"
if ! tests/bench.sh latency_max; then
  echo "asserts: FAIL, latency_max fails with the assertions off"
  exit 1
fi

# Run it again with every assertion on, and carry on past failed assertions
log="$build/latency_max_asserts.log"
echo "asserts: latency_max with every assertion on, log $log"
"$build/obj/Vrxpcs_tb" +test=latency_max +period_ns=1 +slow_core_asserts +verilator+error+limit+100000 > "$log" 2>&1
status=$?

# Sort the failed assertions by window and instance path
report=$(awk '
  /assertions stay on from here/ { window = 1 }
  /assertions on from here/ { window = 0 }
  /Assertion failed in / {
    path = $0
    sub(/.*Assertion failed in /, "", path)
    sub(/:.*/, "", path)
    print (window ? "inside" : "outside"), path
  }' "$log" | sort | uniq -c)
echo "asserts: failed assertions (count, window, instance):"
if [ -n "$report" ]; then
  echo "$report" | sed 's/^/   /'
else
  echo "   none"
fi

# Judge the run
failed=0
if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  echo "asserts: the bench itself failed with every assertion on"
  failed=1
fi
if ! grep -q 'assertions stay on from here' "$log"; then
  echo "asserts: the bench did not take +slow_core_asserts"
  failed=1
fi
seen=0
while read -r count window path; do
  [ -n "$path" ] || continue
  if [ "$window" = inside ] && [ -n "${allowed[$path]:-}" ]; then
    seen=$(( seen + count ))
    echo "asserts: $path allowed in the slow clk_core (${allowed[$path]})"
  else
    echo "asserts: $path failed $count times $window the slow clk_core"
    failed=1
  fi
done <<< "$report"
if [ $seen -eq 0 ]; then
  echo "asserts: no allowed assertion failed, so the switch is not seen to act"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "asserts: PASS"
else
  echo "asserts: FAIL"
fi
exit $failed
