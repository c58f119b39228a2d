# Top level, scan ports

# The top's chains 0 to 2 hold clk_core flops and chain 3 the configuration flops, timed against
# cfg_clk like the AXI4-Lite ports.
set top_chain_clocks {clk_core clk_core clk_core cfg_clk}

foreach chain {0 1 2 3} {
  set chain_arrival [at_mean_arrival [lindex $top_chain_clocks $chain]]
  set scan_input [get_ports "scan_in_top\[$chain\]"]
  set scan_output [get_ports "scan_out_top\[$chain\]"]
  set_input_delay {*}$chain_arrival -max 350 $scan_input
  set_input_delay {*}$chain_arrival -min 0 $scan_input
  set_output_delay {*}$chain_arrival -max 350 $scan_output
  set_output_delay {*}$chain_arrival -min 0 $scan_output
}

# Each slice's chains pass straight through: bit 3c of channel c holds its line flops, 3c+1 its MAC
# flops and 3c+2 its core flops.
set slice_chain_clocks [list $line_clock $mac_clock clk_core]

foreach chain {0 1 2} {
  set chain_arrival [port_arrival [lindex $slice_chain_clocks $chain]]
  set scan_inputs {}
  set scan_outputs {}
  foreach channel {0 1 2 3 4 5 6 7} {
    set bit [expr {3 * $channel + $chain}]
    lappend scan_inputs "scan_in_ch\[$bit\]"
    lappend scan_outputs "scan_out_ch\[$bit\]"
  }
  set_input_delay {*}$chain_arrival -max 350 [get_ports $scan_inputs]
  set_input_delay {*}$chain_arrival -min 0 [get_ports $scan_inputs]
  set_output_delay {*}$chain_arrival -max 350 [get_ports $scan_outputs]
  set_output_delay {*}$chain_arrival -min 0 [get_ports $scan_outputs]
}
