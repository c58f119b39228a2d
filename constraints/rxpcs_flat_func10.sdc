# Flat design, mode func10

# This file restates the func10 settings of rxpcs_slice_func10.sdc for each slice copy, for
# timing the top and the eight slices as one flat netlist. Read it ahead of the top's func10
# constraints, so that the top's clock arrivals are measured on the flat mode's clock paths.
# The session skips the top's cut of every arc from the slices' clk_l25 and clk_m25 pins,
# because it names the slice's timing view. Here the slice's own gates select the 10G
# clocks, and clk_l25 and clk_m25 still run the mux enable flops as in the slice. The
# test_mode and scan_en values come from the top's ports.
foreach slice [lmap copy [get_cells u_slice_*] { get_full_name $copy }] {
  current_instance $slice

  # Select the 10G clocks
  set_case_analysis 0 [get_pins {*u_line_clock_mux.u_gate_25.u_icg/ENA *u_mac_clock_mux.u_gate_25.u_icg/ENA}]
  set_disable_timing -from CLK -to GCLK [get_cells {*u_line_clock_mux.u_gate_25.u_icg *u_mac_clock_mux.u_gate_25.u_icg}]

  # Cut the test clock input
  set_disable_timing -from B1 -to Y [get_cells *clock_mux.u_test_select.u_select]

  current_instance
}

source [file join [file dirname [info script]] rxpcs_flat_common.sdc]
