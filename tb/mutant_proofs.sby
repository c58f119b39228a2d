[tasks]
event_toggle event_toggle_cut: toggle
counter_sample counter_sample_cut counter_sample_status_cut counter_sample_test_cut: sample

[options]
mode prove
multiclock on

[engines]
toggle: abc pdr
sample: abc scorr; pdr

[script]
event_toggle_cut: read -define CUT_RESET
counter_sample_cut: read -define LATE_CFG_CLOCK
counter_sample_status_cut: read -define FREE_STATUS
counter_sample_test_cut: read -define ANY_TEST_MODE
toggle:
read -formal sync_cell.sv sync_cell_inverted.sv reset_synchronizer.sv
read -formal event_synchronizer.sv event_synchronizer_mutant.sv mutant_proofs.sv
prep -top event_toggle_proof
--
sample:
read_slang rxpcs_pkg.sv sync_cell.sv reset_synchronizer.sv clock_select_cell.v clock_select.sv clock_divider.sv axil_registers.sv axil_registers_mutant.sv
read -formal mutant_proofs.sv
prep -top counter_sample_proof
--
setundef -zero -init

[files]
sync_cell.sv
sync_cell_inverted.sv
reset_synchronizer.sv
event_synchronizer.sv
event_synchronizer_mutant.sv
rxpcs_pkg.sv
clock_select_cell.v
clock_select.sv
clock_divider.sv
axil_registers.sv
axil_registers_mutant.sv
mutant_proofs.sv
