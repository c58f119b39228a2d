# Routing stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source [file join $flow_root lib timing.tcl]
source [file join $flow_root $level eco.tcl]

flow_read_corners
flow_open_input
set ::clock_tree_built 1
flow_read_constraints
flow_slow_corner
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, which stops with an error on any overflow
global_route -verbose -congestion_report_file [file join $report_dir congestion.rpt]
flow_note "global route: no overflow"
estimate_parasitics -global_routing
flow_report_stage global_route

# Repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
flow_report_stage repair
flow_save_stage global_route

# Repair antennas, then route in detail. The kit's LEF has no antenna rules, so the repair finds
# nothing on ASAP7.
repair_antennas
detailed_route -output_drc [file join $report_dir route_drc.rpt] -verbose 1
flow_save_stage route
