# Clock tree stage

source [file join [file dirname [file dirname [file normalize [info script]]]] lib common.tcl]
source [file join $flow_root lib timing.tcl]
source [file join $flow_root $level clock.tcl]
source [file join $flow_root $level eco.tcl]

flow_read_corners
flow_open_input
flow_read_constraints
flow_slow_corner
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the trees from the clock pins, as the level's clock settings say
estimate_parasitics -placement
flow_build_clock_trees
set_propagated_clock [all_clocks]

# Read the constraints again, so that the port budgets take their reference pins on the built tree
set ::clock_tree_built 1
flow_read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
flow_report_stage tree
flow_check_clock_trees

# Repair setup at the slow corner, then hold at both
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
flow_report_stage cts
report_cts -out_file [file join $report_dir cts.txt]
flow_save_stage cts
