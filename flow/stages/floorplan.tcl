# Floorplan stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
foreach file {pins settings scan} {
  source [file join $flow_root lib $file.tcl]
}

# Read the synthesized netlist and the main mode
flow_read_lefs
flow_read_libraries
read_verilog [flow_require_file [flow_env INPUT]]
link_design $design
foreach sdc [flow_env SDC] {
  read_sdc [flow_require_file $sdc]
}
set_dont_use $dont_use

# Lay out the outline, macros, pins, taps and grid
source [file join $flow_root $level floorplan.tcl]

# Swap flops for their scan twins before placement sizes anything
scan_swap_flops
global_connect

# Record the settings that the floorplan check reads
flow_write_settings [file join $stage_dir settings.json]
flow_save_stage floorplan
