# Top level, mode shift

# Clocks
# The line and MAC clocks still run the slices' mux enables, which stay off the chains.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_l25 -period 1241.212 [get_ports clk_l25]
create_clock -name clk_l10 -period 3103.03 [get_ports clk_l10]
create_clock -name clk_m25 -period 2560 [get_ports clk_m25]
create_clock -name clk_m10 -period 6400 [get_ports clk_m10]

# In shift the divider passes the clk_core pin, so cfg_clk forwards the test clock itself.
create_generated_clock -name cfg_clk -source [get_pins *u_clock_divider.u_test_select.u_select/Y] -master_clock clk_core -divide_by 1 [get_ports cfg_clk]

# Uncertainty, 3% of each period for setup. cfg_clk keeps the 600 ps that its 20 ns limit sets.
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -setup 600 [get_clocks cfg_clk]
set_clock_uncertainty -setup 37.3 [get_clocks clk_l25]
set_clock_uncertainty -setup 93.1 [get_clocks clk_l10]
set_clock_uncertainty -setup 76.8 [get_clocks clk_m25]
set_clock_uncertainty -setup 192 [get_clocks clk_m10]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift: every mux and the divider select the clk_core pin, and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# The divider's own output is not used in shift.
set_disable_timing -from A1 -to Y [get_cells *u_clock_divider.u_test_select.u_select]

# The slices' views hold the arcs of every mode. In shift every slice flop runs on its clk_core pin,
# so cut every arc from their line and MAC clock pins.
set slices [get_cells u_slice_*]
set_disable_timing -from clk_l25 $slices
set_disable_timing -from clk_l10 $slices
set_disable_timing -from clk_m25 $slices
set_disable_timing -from clk_m10 $slices

# Chain clocks for the scan constraints
set line_clock clk_core
set mac_clock clk_core

# Ports, resets and crossings of every mode
source [file join [file dirname [info script]] rxpcs_top_common.sdc]

# SerDes and MAC ports keep their func25 budgets against the test clock
set serdes_ports [get_ports {serdes_rxd[*]}]
set line_arrival [at_mean_arrival clk_core]
set_input_delay {*}$line_arrival -max 560 $serdes_ports
set_input_delay {*}$line_arrival -min 560 $serdes_ports

set mac_ports [get_ports {mac_rxd[*] mac_rxc[*]}]
set mac_arrival [at_mean_arrival clk_core]
set_output_delay {*}$mac_arrival -max 1020 $mac_ports
set_output_delay {*}$mac_arrival -min 0 $mac_ports
