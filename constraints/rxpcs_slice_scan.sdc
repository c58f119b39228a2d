# Channel slice, scan ports

# Chains 0, 1 and 2 hold the line, MAC and core flops, each on its domain's clock. The top adds its
# port buffer, so each budget is the top's 350 ps plus 50 ps.
set chain_clocks [list $line_clock $mac_clock clk_core]

foreach chain {0 1 2} {
  set chain_arrival [at_mean_arrival [lindex $chain_clocks $chain]]
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$chain_arrival -max 400 $scan_input
  set_input_delay {*}$chain_arrival -min 0 $scan_input
  set_output_delay {*}$chain_arrival -max 400 $scan_output
  set_output_delay {*}$chain_arrival -min 0 $scan_output
}
