# Channel slice, timing views for the top

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_l25 -period 1241.212 [get_ports clk_l25]
create_clock -name clk_l10 -period 3103.03 [get_ports clk_l10]
create_clock -name clk_m25 -period 2560 [get_ports clk_m25]
create_clock -name clk_m10 -period 6400 [get_ports clk_m10]

# Every clock path is live: both inputs of each mux and its test input. The views then hold the
# arcs of every mode, and the top's constraints pick the clocks of each mode.
set_case_analysis 0 [get_ports scan_en]

# No port drivers here, because the views would count the clock pin's driver into every arc.

# Ports, resets and crossings of every mode
source [file join [file dirname [info script]] rxpcs_slice_common.sdc]
