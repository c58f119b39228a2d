# Channel slice, mode shift

# Clocks
# The line and MAC clocks still run the mux enables, which stay off the chains.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_l25 -period 1241.212 [get_ports clk_l25]
create_clock -name clk_l10 -period 3103.03 [get_ports clk_l10]
create_clock -name clk_m25 -period 2560 [get_ports clk_m25]
create_clock -name clk_m10 -period 6400 [get_ports clk_m10]

# Uncertainty, 3% of each period for setup and 10 ps for hold
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -setup 37.3 [get_clocks clk_l25]
set_clock_uncertainty -setup 93.1 [get_clocks clk_l10]
set_clock_uncertainty -setup 76.8 [get_clocks clk_m25]
set_clock_uncertainty -setup 192 [get_clocks clk_m10]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan shift: the final cell of both muxes selects the clk_core pin, and every scan flop takes its
# scan input.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Both muxes pass the clk_core pin from their test input, so their functional input is cut.
set_disable_timing -from A1 -to Y [get_cells *clock_mux.u_test_select.u_select]

# Chain clocks for the scan constraints
set line_clock clk_core
set mac_clock clk_core

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports, resets and crossings of every mode
source [file join [file dirname [info script]] rxpcs_slice_common.sdc]

# SerDes and MAC ports keep their func25 budgets against the test clock
set serdes_ports [get_ports {serdes_rxd[*]}]
set line_arrival [at_mean_arrival clk_core]
set_input_delay {*}$line_arrival -max 610 $serdes_ports
set_input_delay {*}$line_arrival -min 560 $serdes_ports

set mac_ports [get_ports {mac_rxd[*] mac_rxc[*]}]
set mac_arrival [at_mean_arrival clk_core]
set_output_delay {*}$mac_arrival -max 1070 $mac_ports
set_output_delay {*}$mac_arrival -min 0 $mac_ports
