# Channel slice, mode func25

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_l25 -period 1241.212 [get_ports clk_l25]
create_clock -name clk_l10 -period 3103.03 [get_ports clk_l10]
create_clock -name clk_m25 -period 2560 [get_ports clk_m25]
create_clock -name clk_m10 -period 6400 [get_ports clk_m10]

# Uncertainty, 3% of each period for setup and 10 ps for hold
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 37.3 [get_clocks clk_l25]
set_clock_uncertainty -setup 93.1 [get_clocks clk_l10]
set_clock_uncertainty -setup 76.8 [get_clocks clk_m25]
set_clock_uncertainty -setup 192 [get_clocks clk_m10]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode: no test clock, no scan shift
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Each mux side is enabled by a register. Hold the 10G enables low and cut the 10G clock gates,
# so that only clk_l25 and clk_m25 reach the line and MAC flops.
set_case_analysis 0 [get_pins {*u_line_clock_mux.u_gate_10.u_icg/ENA *u_mac_clock_mux.u_gate_10.u_icg/ENA}]
set_disable_timing -from CLK -to GCLK [get_cells {*u_line_clock_mux.u_gate_10.u_icg *u_mac_clock_mux.u_gate_10.u_icg}]

# The muxes' test input carries clk_core in shift only.
set_disable_timing -from B1 -to Y [get_cells *clock_mux.u_test_select.u_select]

# Chain clocks for the scan constraints
set line_clock clk_l25
set mac_clock clk_m25

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Ports, resets and crossings of every mode
source [file join [file dirname [info script]] rxpcs_slice_common.sdc]

# SerDes and MAC budgets
# The top adds one buffer per port and up to 20 um of wire. At the slow corner with the 5% derate, a
# BUFx4 driving the slice pin takes 48 ps and a BUFx6f driving the 10 fF pin load 40 ps, so each slice
# budget is the top's plus 50 ps.
set serdes_ports [get_ports {serdes_rxd[*]}]
set line_arrival [at_mean_arrival clk_l25]
set_input_delay {*}$line_arrival -max 610 $serdes_ports
set_input_delay {*}$line_arrival -min 560 $serdes_ports

set mac_ports [get_ports {mac_rxd[*] mac_rxc[*]}]
set mac_arrival [at_mean_arrival clk_m25]
set_output_delay {*}$mac_arrival -max 1070 $mac_ports
set_output_delay {*}$mac_arrival -min 0 $mac_ports
