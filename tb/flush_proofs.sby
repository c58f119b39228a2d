[tasks]
aligner_quiet aligner_quiet_cut ingress_pending ingress_leave ingress_write_active: ratio
egress_pending egress_pending_cut egress_pending_mac_cut: egress mac
egress_fifo egress_fifo_cut: egress_small mac
ingress_forget ingress_forget_cut: forget

[options]
aligner_quiet: mode prove
aligner_quiet: depth 24
aligner_quiet_cut: mode bmc
aligner_quiet_cut: depth 20
ingress_pending: mode prove
ingress_leave: mode prove
ingress_write_active: mode prove
ingress_pending: multiclock on
ingress_leave: multiclock on
ingress_write_active: multiclock on
egress: mode prove
egress_small: mode prove
egress: multiclock on
egress_small: multiclock on
mac: timeout 1800
forget: mode prove
forget: multiclock on
forget: timeout 1800

[engines]
aligner_quiet: smtbmc yices
aligner_quiet_cut: abc bmc3
ingress_pending: abc pdr
ingress_leave: abc pdr
ingress_write_active: abc pdr
egress: abc pdr
egress_small: abc pdr
forget: abc pdr

[script]
read -formal -D CLOCK_RATIO flush_proofs.sv
ratio: hierarchy -top clock_ratio
mac: hierarchy -top mac_clock_ratio
forget: hierarchy -top clock_ratio_tight
aligner_quiet: read_slang -D SYNTHESIS --top aligner_quiet_proof rxpcs_pkg.sv delimiter_correlator.sv block_aligner.sv flush_proofs.sv
aligner_quiet_cut: read_slang -D SYNTHESIS -G QUIET_EDGES=12 --top aligner_quiet_proof rxpcs_pkg.sv delimiter_correlator.sv block_aligner.sv flush_proofs.sv
aligner_quiet: prep -top aligner_quiet_proof
aligner_quiet_cut: prep -top aligner_quiet_proof
ingress_pending: read_slang -D SYNTHESIS -G MUTANT=28 --top ingress_path_proof -f ingress.f
ingress_leave: read_slang -D SYNTHESIS -G MUTANT=107 --top ingress_path_proof -f ingress.f
ingress_write_active: read_slang -D SYNTHESIS -G MUTANT=103 --top ingress_path_proof -f ingress.f
ingress_pending: prep -top ingress_path_proof
ingress_leave: prep -top ingress_path_proof
ingress_write_active: prep -top ingress_path_proof
egress_pending: read_slang -D SYNTHESIS --top egress_path_proof -f egress.f
egress_pending_cut: read_slang -D SYNTHESIS -G QUIET_CYCLES=0 --top egress_path_proof -f egress.f
egress_pending_mac_cut: read_slang -D SYNTHESIS -G QUIET_CYCLES=0 -G CHECK_READY=0 --top egress_path_proof -f egress.f
egress: prep -top egress_path_proof
egress_fifo: read_slang -D SYNTHESIS --top egress_fifo_proof -f egress.f
egress_fifo_cut: read_slang -D SYNTHESIS -G QUIET_CYCLES=0 -G CHECK_READY=0 --top egress_fifo_proof -f egress.f
egress_small: prep -top egress_fifo_proof
ingress_forget: read_slang -D SYNTHESIS --top ingress_forget_proof -f forget.f
ingress_forget_cut: read_slang -D SYNTHESIS -G FREE_RESET=1 --top ingress_forget_proof -f forget.f
forget: prep -top ingress_forget_proof
setundef -zero -init

[files]
rxpcs_pkg.sv
sync_cell.sv
clock_gate.sv
clock_or.sv
clock_select.sv
glitch_free_clock_mux.sv
reset_synchronizer.sv
event_synchronizer.sv
slice_control.sv
delimiter_correlator.sv
block_aligner.sv
async_fifo.sv
async_fifo_pending.sv
async_fifo_leave.sv
async_fifo_write_active.sv
async_fifo_flush_set.sv
async_fifo_watch.sv
idle_reinserter.sv
flush_proofs.sv

[file ingress.f]
rxpcs_pkg.sv
sync_cell.sv
clock_gate.sv
clock_or.sv
clock_select.sv
glitch_free_clock_mux.sv
reset_synchronizer.sv
event_synchronizer.sv
slice_control.sv
async_fifo.sv
async_fifo_pending.sv
async_fifo_leave.sv
async_fifo_write_active.sv
flush_proofs.sv

[file egress.f]
rxpcs_pkg.sv
sync_cell.sv
clock_gate.sv
clock_or.sv
clock_select.sv
glitch_free_clock_mux.sv
reset_synchronizer.sv
slice_control.sv
async_fifo.sv
async_fifo_flush_set.sv
idle_reinserter.sv
flush_proofs.sv

[file forget.f]
rxpcs_pkg.sv
sync_cell.sv
clock_gate.sv
clock_or.sv
clock_select.sv
glitch_free_clock_mux.sv
reset_synchronizer.sv
slice_control.sv
async_fifo_watch.sv
flush_proofs.sv
