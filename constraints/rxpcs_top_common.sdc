# Top level, all modes

source /opt/signoff/sdc.tcl

# Port budgets of the clocks that reach only the slices
# These clocks have no register at the top. at_mean_arrival finds no reference pin for them once the
# slices are blocks or timing views, so their budgets would count from the ideal clock edge, some
# 200 ps ahead of the slices' clock pins, and hold repair padded the line and MAC scan inputs by
# 900 ps. Once the trees are built, their budgets count from the slice clock pin nearest the mean
# instead, in every session. Flat, a slice's pin is hierarchical, so the first cell inside it
# stands for it.
set ::port_reference_slices {clk_l25 clk_l10 clk_m25 clk_m10}

proc port_arrival {clock} {
  if {$clock ni $::port_reference_slices || ![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [at_mean_arrival $clock]
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [get_pins u_slice_*/$clock] {
    if {[get_property $pin is_hierarchical]} {
      set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input" -leaf] 0]
    }
    if {$pin eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals [list $arrival $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "port_arrival: no slice clock pin of $clock has an arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  set ranked [lsort -real -index 0 [lmap entry $arrivals {list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]}]]
  return [list -clock $clock -reference_pin [lindex $ranked 0 1]]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Decoder port, clk_core
set decoder_inputs [get_ports {dec_rx_data[*] dec_rx_chan[*] dec_rx_sof dec_rx_eof dec_rx_valid dec_tx_ready}]
set decoder_outputs [get_ports {dec_tx_data[*] dec_tx_chan[*] dec_tx_sof dec_tx_eof dec_tx_valid dec_rx_ready}]
set core_arrival [at_mean_arrival clk_core]
set_input_delay {*}$core_arrival -max 500 $decoder_inputs
set_input_delay {*}$core_arrival -min 500 $decoder_inputs
set_output_delay {*}$core_arrival -max 500 $decoder_outputs
set_output_delay {*}$core_arrival -min 0 $decoder_outputs

# AXI4-Lite, against the forwarded clock
set axil_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
                             s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set axil_arrival [at_mean_arrival cfg_clk]
set_input_delay {*}$axil_arrival -max 800 $axil_inputs
set_input_delay {*}$axil_arrival -min 800 $axil_inputs
set_output_delay {*}$axil_arrival -max 800 $axil_outputs
set_output_delay {*}$axil_arrival -min 0 $axil_outputs

# Resets
# rst_core_n and s_axil_aresetn assert asynchronously and release through reset synchronizers, and
# rst_core_n also stops the divider through a synchronizer. Every path from them is bounded to one
# core period.
set reset_ports [get_ports {rst_core_n s_axil_aresetn}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Asynchronous slice pins
# Each slice takes its resets through its own reset synchronizers, so the paths to these pins are
# bounded as inside the slice.
set slice_async [get_pins {u_slice_*/rst_core_n u_slice_*/rst_line_n u_slice_*/rst_mac_n}]
set_max_delay 1000 -ignore_clock_latency -to $slice_async
set_false_path -hold -to $slice_async

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get 10% either way at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
