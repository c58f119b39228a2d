#!/bin/sh
# Read handshake mutant of the register block
# Usage: axil_mutant.sh. The top-level unit bench must pass on rtl/ and fail on a copy whose register
# block takes a read when s_axil_arready or s_axil_arvalid is high, in place of both. A master that
# holds the next address while a response is inside or waiting shows it at the ports of rxpcs_top:
# the copy overwrites the waiting response with the next address's value, or never answers.
# With AXIL_MUTANT_NO_EDIT=1 the copy is left unmutated, a control that must fail the script.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${AXIL_MUTANT_BUILD:-$root/build/sim/axil_mutant}
old='assign read_taken = s_axil_arready && s_axil_arvalid;'
new='assign read_taken = s_axil_arready || s_axil_arvalid;'

rm -rf "$build"
mkdir -p "$build"
cp -r "$root/rtl" "$build/rtl"
file=$build/rtl/axil_registers.sv
count=$(grep -c -F -e "$old" "$file")
if [ "$count" != 1 ]; then
  echo "axil mutant: FAIL, '$old' matches $count lines of rtl/axil_registers.sv, expected 1"
  exit 1
fi
if [ "${AXIL_MUTANT_NO_EDIT:-0}" = 1 ]; then
  echo "axil mutant: copy left unmutated (AXIL_MUTANT_NO_EDIT=1)"
else
  sed -i -e "s/$old/$new/" "$file"
  if ! grep -q -F -e "$new" "$file"; then
    echo "axil mutant: FAIL, the read handshake in $file was not changed"
    exit 1
  fi
fi

# The design must pass, or a failure of the mutant would prove nothing
echo "axil mutant: the bench on rtl/"
if ! BUILD_DIR="$build/design" "$root/tests/top/run.sh" > "$build/design.log" 2>&1; then
  grep -e '^ERROR' -e '^BENCH' "$build/design.log" | head -n 5
  echo "axil mutant: FAIL, the bench fails on rtl/, see $build/design.log"
  exit 1
fi
echo "axil mutant: the bench on the copy"
if BUILD_DIR="$build/mutant" RTL_DIR="$build/rtl" "$root/tests/top/run.sh" > "$build/mutant.log" 2>&1; then
  echo "axil mutant: FAIL, the bench passes on the copy, see $build/mutant.log"
  exit 1
fi
grep -e 'ERROR' "$build/mutant.log" | head -n 5
grep '^BENCH' "$build/mutant.log" | tail -n 1
if ! grep -q -e 'ERROR: .*read' "$build/mutant.log" || ! grep -q '^BENCH FAIL' "$build/mutant.log"; then
  echo "axil mutant: FAIL, the copy failed without a read error of the bench, see $build/mutant.log"
  exit 1
fi
echo "axil mutant: pass, the bench fails on the copy"
