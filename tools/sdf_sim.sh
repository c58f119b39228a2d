#!/usr/bin/env bash
# Back-annotated simulation in poppy
set -u

usage="usage: sdf_sim.sh FILE_LIST TOP SCOPE SDF min|max LOG [PLUSARG...]"
if [ $# -lt 6 ]; then
  echo "sdf_sim: $usage"
  exit 2
fi
files=$1
top=$2
scope=$3
sdf=$4
corner_value=$5
log=$6
shift 6
case "$corner_value" in
  min | max) ;;
  *) echo "sdf_sim: $usage"; exit 2 ;;
esac
for input in "$files" "$sdf"; do
  [ -s "$input" ] || { echo "sdf_sim: no file $input"; exit 2; }
done
command -v poppy > /dev/null || { echo "sdf_sim: poppy is not installed"; exit 2; }

# Run in four states with every delay and timing check of the file. A check reports its violation
# and leaves the notifier alone, because a synchronizer's first flop violates by design and an x
# there would spread through the clock mux.
threads=${SIM_THREADS:-4}
tchk=${log%.log}.tchk.txt
rm -f "$tchk"
echo "sdf_sim: poppy, $corner_value delays of $sdf on $scope, $threads threads"
timeout "${SIM_TIMEOUT_S:-1800}" poppy sim -f "$files" --top "$top" --threads "$threads" --build-threads "$threads" \
  -sdf "$corner_value:$scope=$sdf" -sdf_port_wires -tchk_report "$tchk" "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 10 -i -e error -e fatal "$log"
  echo "sdf_sim: the simulator ended with exit $status, see $log"
  exit 1
fi

# Check that every cell, path, wire and timing check of the file was annotated
summary=$(grep -m 1 '^\[sdf\] ' "$log")
pattern='cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); '
pattern+='IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\); '
pattern+='TIMINGCHECK ([0-9]+) \(([0-9]+) applied\).*skipped constructs ([0-9]+); parse errors ([0-9]+)'
if [[ ! "$summary" =~ $pattern ]]; then
  echo "sdf_sim: no annotation summary in $log"
  exit 1
fi
m=("${BASH_REMATCH[@]}")
{
  echo -n "ANNOTATION cells=${m[2]} cells_annotated=${m[1]} paths=${m[5]} paths_annotated=${m[6]} "
  echo "wires=${m[7]} wires_annotated=${m[8]} checks=${m[10]} checks_annotated=${m[11]}"
} >> "$log"
if [ "${m[1]}" != "${m[2]}" ] || [ "${m[3]}" != 0 ] || [ "${m[4]}" != 0 ] || [ "${m[5]}" != "${m[6]}" ] \
    || [ "${m[7]}" != "${m[8]}" ] || [ "${m[9]}" != 0 ] || [ "${m[10]}" != "${m[11]}" ] || [ "${m[12]}" != 0 ] \
    || [ "${m[13]}" != 0 ]; then
  echo "sdf_sim: the delay file was not applied whole: $summary"
  exit 1
fi

# Turn the violations into plain lines of the log
unit=$(grep -m 1 -o 'report-only, unit [0-9]*fs' "$log" | grep -o '[0-9]*fs$')
header=$'t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by'
if [ "$unit" != 1fs ] || [ ! -f "$tchk" ] || [ "$(head -n 1 "$tchk")" != "$header" ]; then
  echo "sdf_sim: no readable timing-check report in $tchk"
  exit 1
fi
awk -F '\t' 'NR > 1 {
  if (NF != 8) { print "sdf_sim: unparsed timing-check row " NR > "/dev/stderr"; exit 1 }
  printf "TIMING_CHECK instance=%s cell=%s check=%s time_ns=%.3f short_by_ps=%.3f\n", $2, $3, $4, $1 / 1e6, $8 / 1e3
}' "$tchk" >> "$log" || { echo "sdf_sim: cannot read $tchk"; exit 1; }
echo "sdf_sim: $(( $(wc -l < "$tchk") - 1 )) timing-check violations, log in $log"
