# Synthesis of one level

set top $env(TOP)
set out $env(STAGE_DIR)
set_thread_count $env(THREADS)

# Read the cell and macro libraries
read_liberty $env(CELL_LIBS)
if {$env(MACRO_LIBS) ne ""} {
  read_liberty $env(MACRO_LIBS)
}
read_lef $env(LEFS)
set_dont_use $env(DONT_USE)

# Keep every register under its RTL name and polarity
# Registers that are constant or equal from reset stay, because the sign-off
# register check pairs flip-flops with the RTL and cannot follow a merge.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
set options [list -top $top]
foreach parameter $env(PARAMETERS) {
  lappend options -parameter $parameter
}
foreach module $env(BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options $env(RTL)
link_design

# Keep the library cells that the RTL instantiates
# Clock gates, clock muxes and synchronizer flops keep their cell and size.
set placed_cells [get_cells -hierarchical -filter {defined(liberty_cell)}]
puts "library cells instantiated in the RTL: [llength $placed_cells]"
if {[llength $placed_cells] > 0} {
  set_dont_touch $placed_cells
}

# Read the constraints
foreach sdc $env(SDC) {
  read_sdc -read_dir $env(SDC_DIR) $sdc
}

# Build the netlist
synthesize -stages $out/stages -removed $out/removed.txt

# Write the netlist and reports
write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_check_types > $out/design_rules.rpt
write_register_record $out/registers.tsv
