[tasks]
event_toggle
event_toggle_cut

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
event_toggle_cut: read -define CUT_RESET
read -formal sync_cell.sv sync_cell_inverted.sv reset_synchronizer.sv
read -formal event_synchronizer.sv event_synchronizer_mutant.sv mutant_proofs.sv
prep -top event_toggle_proof
setundef -zero -init

[files]
sync_cell.sv
sync_cell_inverted.sv
reset_synchronizer.sv
event_synchronizer.sv
event_synchronizer_mutant.sv
mutant_proofs.sv
