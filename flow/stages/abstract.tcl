# Abstract and timing view of a placed block

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

flow_read_libraries
flow_open_input
write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design.lef]
flow_note "wrote the abstract of $design"

# Time the block at the slow corner from placement, with ideal clocks
foreach sdc [flow_env SDC] {
  read_sdc [flow_require_file $sdc]
}
flow_slow_corner
estimate_parasitics -placement

# Drop the drivers that the constraints put on the inputs, or the view counts one into every arc
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_slow -cell_name $design [file join $stage_dir $design.lib]
flow_note "wrote the slow-corner timing view of $design"
