# Abstract and timing view of a routed block

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

# Load one corner alone, because a session with several gives every view the slow clock-to-output
set corner [flow_env CORNER]
foreach lib [flow_env CORNER_LIBS] {
  read_liberty [flow_require_file $lib]
}
flow_open_input

# The abstract is the same at every corner, so the slow session writes it
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $stage_dir $design.lef]
  flow_note "wrote the abstract of $design"
}

# Time the extracted block on its built trees
extract_parasitics -ext_model_file $extraction_rules
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design [file join $stage_dir ${design}_$corner.lib]
flow_note "wrote the $corner timing view of $design"
