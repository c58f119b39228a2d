# Final stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source [file join $flow_root lib timing.tcl]

flow_read_corners
flow_open_input
set ::clock_tree_built 1
flow_read_constraints
flow_slow_corner
set_propagated_clock [all_clocks]

# Fill the rows and join the fillers' supply pins
filler_placement $filler_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches from the database
flow_save_stage final
write_verilog [file join $stage_dir final.v]

# Time the extracted layout in the main mode
# The timer reads the written file back, because parasitics extracted in the session time clock
# paths short by up to 75 ps against the same file read back.
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $stage_dir final.spef]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $stage_dir final.spef]
}
flow_report_stage final
