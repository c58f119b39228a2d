#!/usr/bin/env bash
# Equivalence job for one netlist
set -euo pipefail

work=$(realpath -m "$1")
project=$(pwd -P)

# Start from an empty job folder
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# Write the reference from the RTL
libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
boxes=()
for module in $BLACKBOXES; do
  boxes+=(--blackbox "$module")
done
removed=()
for port in $SCAN_OUTPUTS; do
  removed+=(--remove-port "$port")
done
rtl=()
for file in $RTL; do
  rtl+=("$project/$file")
done
echo "writing the reference of $TOP"
gatesyn ref --top "$TOP" "${libs[@]}" "${boxes[@]}" "${removed[@]}" \
  --findings in/ref.findings -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
  || { cat ref.log; echo "the reference could not be written"; exit 1; }

# Copy the netlist with the scan outputs made internal
python3 - "$project/$NETLIST" in/net.v $SCAN_OUTPUTS <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"output {port} not found in {source}")
open(target, "w").write(text)
EOF

# Copy the synthesis stages as hints
if [ -d "$project/$STAGES" ]; then
  cp -r "$project/$STAGES" in/stages
  hints="hints: ['in/stages']"
else
  hints=""
fi

# Let x in the RTL take any value where the reference reports one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.findings; then
  golden_x=dont_care
  echo "the RTL holds x or open cases, so x of the RTL may take any value:"
  grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.findings | head -n 10
fi

# Write the job
quoted() {
  local out="" item
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}
constants=""
for constant in $CONSTANTS; do
  constants+="${constants:+, }${constant%%=*}: ${constant#*=}"
done
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: $(quoted $CELL_LIBS $MACRO_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $CLOCKS)
control_rule: off
constants: {$constants}
$hints
threads: $THREADS
budget_wall_s: $WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# List the points of a difference in mismatch.txt
# The file is written only when the report agrees with exit 1 and names a point, so that a control
# can tell a difference from a job that failed.
list_differences() {
  python3 - <<'EOF' || echo "no mismatch.txt written"
import json
import re
import sys

verdicts = [line for line in open("eqcheck.log") if "Verdict:" in line]
if not verdicts:
    sys.exit("the log has no verdict line")
verdict = re.sub(r"^.*?Verdict:", "Verdict:", verdicts[-1].strip())
report = json.load(open("report.json"))
if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
    sys.exit(f"the report says {report.get('verdict')} (exit {report.get('exit_code')}), not a difference")
lines = [verdict, f"reason: {report.get('why', '')}"]
for difference in report["comparison"]["differences"]:
    golden, candidate = difference["golden"], difference["candidate"]
    name = candidate if golden == candidate else f"{candidate} (golden {golden})"
    trace = "complete" if difference.get("witness_complete") else "partial"
    lines.append(f"point: {name}, frame {difference['frames']}, trace {trace}")
if not any(line.startswith("point: ") for line in lines):
    sys.exit("the report names no point that differs")
for suspect in report.get("diagnosis", {}).get("suspects", []):
    lines.append(f"suspect: {suspect['cell']} ({suspect['type']}) net {suspect['net']}")
open("mismatch.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("suspect: ")))
EOF
}

# Prove it
echo "proving $NETLIST"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
grep -h 'Verdict' eqcheck.log run.log | tail -n 1 || true
case $status in
  0) grep -h 'Verdict' eqcheck.log | tail -n 1 > verdict.txt ;;
  1)
    echo "not equivalent, see $work/eqcheck.log"
    list_differences ;;
  2) echo "no answer within the budget, see $work/eqcheck.log" ;;
  *) tail -n 20 run.log; echo "the job could not run (exit $status)" ;;
esac
exit $status
