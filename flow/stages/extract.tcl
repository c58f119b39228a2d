# Extraction of the routed database

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]

flow_read_libraries
flow_open_input

# Extract in a session of its own, because extraction drops the router's patches from the database
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $stage_dir route.spef]
flow_note "wrote route.spef"
