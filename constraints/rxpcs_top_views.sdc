# Top level, timing views for the chip

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_l25 -period 1241.212 [get_ports clk_l25]
create_clock -name clk_l10 -period 3103.03 [get_ports clk_l10]
create_clock -name clk_m25 -period 2560 [get_ports clk_m25]
create_clock -name clk_m10 -period 6400 [get_ports clk_m10]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_pins *u_clock_divider.u_test_select.u_select/Y]
create_generated_clock -name cfg_clk -source [get_pins *u_clock_divider.u_test_select.u_select/Y] -master_clock clk_cfg -divide_by 1 [get_ports cfg_clk]

# Every clock path is live: both divider inputs and every slice clock pin. The views then hold the
# arcs of every mode, and the chip's constraints pick the clocks of each mode.
set_case_analysis 0 [get_ports scan_en]

# Ports, resets and crossings of every mode
# Shadow set_driving_cell and set_load while the shared file is read, since a driving cell can't be
# removed once set and a timing model can count the clock port's driver into every arc.
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
source [file join [file dirname [info script]] rxpcs_top_common.sdc]
rename set_driving_cell {}
rename set_load {}
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load
