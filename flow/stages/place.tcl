# Placement stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
foreach file {settings scan} {
  source [file join $flow_root lib $file.tcl]
}

flow_read_libraries
flow_open_input
foreach sdc [flow_env SDC] {
  read_sdc [flow_require_file $sdc]
}
flow_slow_corner
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once for the chain order
global_placement -timing_driven -density $place_density
flow_save_stage global

# Stitch the chains by location and buffer scan enable
set chains [scan_stitch]
scan_write_chains $chains [file join $stage_dir scan_chains.json]
scan_enable_tree $scan_enable $scan_enable_fanout
global_placement -incremental -timing_driven -density $place_density
flow_save_stage scan

# Buffer every port, since sign-off wants no port to meet logic directly
buffer_ports

# Repair slew and load, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# Join the supply pins of swapped, scan and repair cells
global_connect

# Save the placed design, and its netlist for the equivalence check
flow_save_stage place
write_verilog [file join $stage_dir place.v]
