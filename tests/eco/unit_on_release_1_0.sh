#!/usr/bin/env bash
# Register block counter bench on release 1.0
# The Makefile no longer uses this script, which runs at commit 55af12e
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${REGISTERS_BUILD:-$root/build/sim/eco/unit_release_1_0}
log=$build/verdict.log
mkdir -p "$build"

# Run the bench on rtl/, where every counter wraps
echo "registers bench on release 1.0: expecting the error counters to fail"
REGISTERS_BUILD=$build "$root/tests/eco/run.sh" "$root/rtl" > "$log" 2>&1
status=$?
grep -e '^ERROR' -e '^BENCH' "$log" | head -n 6

# Pass only when the bench failed on the error counters and on nothing else
errors=$(grep -c '^ERROR' "$log")
held=$(grep -c -E '^ERROR .* (CW_DROPPED|CRC_ERRORS|RET_DROPPED|OVERFLOWS|RET_MALFORMED) after 65,536 events: expected 65535 got 0$' "$log")
if [ $status -eq 0 ]; then
  echo "registers bench on release 1.0: FAIL, the bench passed, so it does not see a wrapping error counter"
  exit 1
fi
if [ "$errors" -eq 0 ] || [ "$held" -ne "$errors" ]; then
  echo "registers bench on release 1.0: FAIL, $errors errors of which $held are a wrapped error counter (see $log)"
  exit 1
fi
echo "registers bench on release 1.0: PASS, failed as expected with $errors wrapped error counters"
