# Top level, mode func25

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_l25 -period 1241.212 [get_ports clk_l25]
create_clock -name clk_l10 -period 3103.03 [get_ports clk_l10]
create_clock -name clk_m25 -period 2560 [get_ports clk_m25]
create_clock -name clk_m10 -period 6400 [get_ports clk_m10]

# Divide clk_core by two at the divider's select cell, since a generated clock on the divider flop
# itself stops the tree builder.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_pins *u_clock_divider.u_test_select.u_select/Y]

# Forward clk_cfg on cfg_clk, which times the AXI4-Lite ports at the boundary.
create_generated_clock -name cfg_clk -source [get_pins *u_clock_divider.u_test_select.u_select/Y] -master_clock clk_cfg -divide_by 1 [get_ports cfg_clk]

# Uncertainty, 3% of each period for setup and 10 ps for hold
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks {clk_cfg cfg_clk}]
set_clock_uncertainty -setup 37.3 [get_clocks clk_l25]
set_clock_uncertainty -setup 93.1 [get_clocks clk_l10]
set_clock_uncertainty -setup 76.8 [get_clocks clk_m25]
set_clock_uncertainty -setup 192 [get_clocks clk_m10]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode: no test clock, no scan shift
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The divider passes the clk_core pin in shift only.
set_disable_timing -from B1 -to Y [get_cells *u_clock_divider.u_test_select.u_select]

# The slices' views hold the arcs of every mode. In func25 the slices run on the 25G clocks, so cut
# every arc from their other clock pins.
set slices [get_cells u_slice_*]
set_disable_timing -from clk_l10 $slices
set_disable_timing -from clk_m10 $slices

# Cut the test clock's arcs to the slices' SerDes, MAC and line and MAC scan pins. These arcs exist
# only once the slice has its timing views, so the cut waits for them.
if {[get_lib_cells -quiet */rxpcs_slice] ne ""} {
  set line_mac_pins {scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
  foreach {bus width} {serdes_rxd 32 mac_rxd 64 mac_rxc 8} {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend line_mac_pins "$bus\[$bit\]"
    }
  }
  foreach pin $line_mac_pins {
    set_disable_timing -from clk_core -to $pin $slices
  }
}

# Chain clocks for the scan constraints
set line_clock clk_l25
set mac_clock clk_m25

# Ports, resets and crossings of every mode
source [file join [file dirname [info script]] rxpcs_top_common.sdc]

# SerDes and MAC budgets
set serdes_ports [get_ports {serdes_rxd[*]}]
set line_arrival [port_arrival clk_l25]
set_input_delay {*}$line_arrival -max 560 $serdes_ports
set_input_delay {*}$line_arrival -min 560 $serdes_ports

set mac_ports [get_ports {mac_rxd[*] mac_rxc[*]}]
set mac_arrival [port_arrival clk_m25]
set_output_delay {*}$mac_arrival -max 1020 $mac_ports
set_output_delay {*}$mac_arrival -min 0 $mac_ports
