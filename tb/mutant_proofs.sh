#!/usr/bin/env bash
# Mutant equivalence proofs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${PROOF_BUILD:-$root/build/proofs}
cd "$root"
for tool in sby yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "proofs: $tool is not installed" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Derive a mutant from its RTL, and fail when an edit matches nothing
derive() {
  local source=$1 target=$2
  shift 2
  cp "$source" "$work/$target"
  for edit in "$@"; do
    if ! grep -q -e "${edit%%|*}" "$work/$target"; then
      echo "proofs: '${edit%%|*}' not found in $source" >&2
      exit 1
    fi
    sed -i -e "s|${edit}|" "$work/$target"
  done
}

derive rtl/sync_cell.sv sync_cell_inverted.sv \
  'module sync_cell (|module sync_cell_inverted (' 'assign q = sync_stage2;|assign q = ~sync_stage2;'
derive rtl/event_synchronizer.sv event_synchronizer_mutant.sv \
  'module event_synchronizer (|module event_synchronizer_mutant (' 'sync_cell u_toggle_sync|sync_cell_inverted u_toggle_sync'
derive rtl/axil_registers.sv axil_registers_mutant.sv \
  'module axil_registers (|module axil_registers_mutant (' "if (cfg_phase) begin|if (1'b1) begin"
cp rtl/sync_cell.sv rtl/reset_synchronizer.sv rtl/event_synchronizer.sv tb/mutant_proofs.sv tb/mutant_proofs.sby "$work"/
cp rtl/rxpcs_pkg.sv rtl/axil_registers.sv rtl/clock_divider.sv rtl/clock_select.sv "$work"/

# Take the clock select's cell function from the kit, without its timing
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
sed -n '/^module AO22x2_ASAP7_75t_R /,/^endmodule/p' "$cell_models" | sed '/specify/,/endspecify/d' > "$work/clock_select_cell.v"
if ! grep -q '^module AO22x2_ASAP7_75t_R ' "$work/clock_select_cell.v"; then
  echo "proofs: no AO22x2_ASAP7_75t_R model in $cell_models" >&2
  exit 1
fi

# Derive the FIFO flush mutants and copy what their proofs read
derive rtl/async_fifo.sv async_fifo_pending.sv \
  'module async_fifo #(|module async_fifo_pending #(' \
  '(write_pending & ~write_flush);|(write_pending \& 1'"'"'b0);'
derive rtl/async_fifo.sv async_fifo_leave.sv \
  'module async_fifo #(|module async_fifo_leave #(' \
  'assign write_leave_flush = wr_rst_n & read_ack_at_write|assign write_leave_flush = 1'"'"'b1 \& read_ack_at_write'
derive rtl/async_fifo.sv async_fifo_write_active.sv \
  'module async_fifo #(|module async_fifo_write_active #(' \
  'assign write_enable = wr_valid & write_active & ~write_full;|assign write_enable = wr_valid \& 1'"'"'b1 \& ~write_full;'
derive rtl/async_fifo.sv async_fifo_flush_set.sv \
  'module async_fifo #(|module async_fifo_flush_set #(' \
  '(write_pending & ~write_flush);|(write_pending \& ~1'"'"'b1);'

# Copy the FIFO with the assertion of ingress_forget in place of its last line
sed -e 's/^module async_fifo #(/module async_fifo_watch #(/' -e '/^endmodule/{r tb/async_fifo_watch.svh' -e 'd}' \
  rtl/async_fifo.sv > "$work/async_fifo_watch.sv"
if ! grep -q '^module async_fifo_watch #(' "$work/async_fifo_watch.sv" || ! grep -q 'assert (!wr_valid);' "$work/async_fifo_watch.sv"; then
  echo "proofs: could not derive async_fifo_watch.sv from rtl/async_fifo.sv" >&2
  exit 1
fi
cp rtl/rxpcs_pkg.sv rtl/clock_gate.sv rtl/clock_or.sv rtl/clock_select.sv rtl/glitch_free_clock_mux.sv \
  rtl/slice_control.sv rtl/delimiter_correlator.sv rtl/block_aligner.sv rtl/async_fifo.sv rtl/idle_reinserter.sv \
  tb/flush_proofs.sv tb/flush_proofs.sby "$work"/

# Run each proof, or the tasks named; a task ending in _cut is a negative control and must find a
# counterexample. The egress and ingress_forget tasks stop after 30 minutes, which counts as a failure.
tasks=(event_toggle event_toggle_cut counter_sample counter_sample_cut counter_sample_status_cut counter_sample_test_cut
  aligner_quiet aligner_quiet_cut)
[ $# -gt 0 ] && tasks=("$@")
failed=0
cd "$work"
for task in "${tasks[@]}"; do
  echo "proofs: $task"
  proofs=mutant_proofs
  case $task in aligner_* | egress_* | ingress_*) proofs=flush_proofs ;; esac
  begin=$(date +%s)
  sby -f "$proofs.sby" "$task" > "$task.log" 2>&1
  status=$(cat "${proofs}_$task/status" 2> /dev/null | cut -d ' ' -f 1)
  expected=PASS
  [ "${task%_cut}" != "$task" ] && expected=FAIL
  if [ "$status" = "$expected" ]; then
    echo "proofs: $task $status as expected in $(( $(date +%s) - begin )) s"
  else
    echo "proofs: $task gave '${status:-no status}', expected $expected, after $(( $(date +%s) - begin )) s (see $work/$task.log)"
    failed=$(( failed + 1 ))
  fi
done
echo "proofs: $failed failed"
[ "$failed" -eq 0 ]
