# Top level settings

source [file join $flow_root lib asap7.tcl]
set design rxpcs_top

# Floorplan, in um; the die follows from the slice's size
set channel_count 8
set channel_width 12.0
set west_band 12.0
set east_band 6.0
# Rows under the slices hold the buffers of their south ports. With 2.16 um, global routing ran the
# ports' wires along the die's edge to buffers in the channels, at up to 312% of the edge's tracks.
set south_margin 10.8
set interface_band 8.0
set macro_gap 6.0
set north_band 30.0
set core_margin 1.08
set width_step 0.432
set height_step 0.54
set macro_halo {2.0 2.0 2.0 2.0}
set grid_halo {1.0 1.0 1.0 1.0}

# Instances of each channel's column, west to east
set macro_columns {}
for {set channel 0} {$channel < $channel_count} {incr channel} {
  lappend macro_columns [dict create \
    slice u_slice_$channel \
    payload u_payload_buffer_$channel.u_sram.u_macro \
    ingress [list u_codeword_buffer_$channel.u_sram_even.u_macro u_codeword_buffer_$channel.u_sram_odd.u_macro]]
}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Pins on the north and west edges, as shares of the edge from west or from south
set fixed_pin_groups {
  north {
    {0.30 0.49 {dec_tx_valid dec_tx_ready dec_tx_sof dec_tx_eof dec_tx_chan[*] dec_tx_data[*]}}
    {0.51 0.70 {dec_rx_valid dec_rx_ready dec_rx_sof dec_rx_eof dec_rx_chan[*] dec_rx_data[*]}}
  }
  west {
    {0.30 0.42 {clk_core clk_l25 clk_l10 clk_m25 clk_m10 cfg_clk rst_core_n test_mode scan_en
                scan_in_top[*] scan_out_top[*]}}
    {0.46 0.90 {s_axil_*}}
  }
}

# Pins of channel c under its slice, as shares of the slice's width; bits per channel and bus
set channel_pin_groups {
  {0.02 0.30 {serdes_rxd 32}}
  {0.32 0.40 {rst_line_n 1 scan_in_ch 3 scan_out_ch 3 rst_mac_n 1}}
  {0.42 0.98 {mac_rxd 64 mac_rxc 8}}
}

# Power grid: slice and stripe straps as in the slice, a mesh above for the whole die
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.144 pitch 4.32 offset 1.08}
set strap_m6 {width 0.288 spacing 0.192 pitch 5.4 offset 1.35}
set strap_m7 {width 0.544 spacing 0.512 pitch 10.8 offset 2.0}
# M8 and M9 carry only the supply, at 0.4 ohm a square and at most 2 um wide, so they go at
# twice the density of M7. Over the SRAMs, M5 straps join the M4 pins at half the cell grid's
# pitch, since each SRAM draws 4 mA through its own pins.
set strap_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set strap_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set strap_sram_m5 {width 0.12 spacing 0.555 pitch 1.35 offset 1.0}

# Scan: three chains of core flops and one of configuration flops
set scan_domains {
  core {clk_core}
  cfg {clk_cfg cfg_clk}
}
set scan_chains {
  core {{scan_in_top[0] scan_out_top[0]} {scan_in_top[1] scan_out_top[1]} {scan_in_top[2] scan_out_top[2]}}
  cfg {{scan_in_top[3] scan_out_top[3]}}
}
set scan_enable scan_en
set scan_enable_fanout 24

# Keep synchronizers and the divider off the chains, found by register and instance name
set scan_exclude {
  *sync_stage[12]* *sync_reset_stage[12]*
  *u_clock_divider[./]*
}

# Placement
set place_density 0.62

# The configuration registers, their reset synchronizer and the divider are fenced in the west band,
# x0 y0 x1 y1 in um. Spread over the die beside the slices that they configure, the 130 registers of
# clk_cfg took a tree of 17 levels and 519 ps, over the clock's 700 ps cap once the divider is added.
set config_region {1.08 60.0 10.0 270.0}
set config_instances {u_axil_registers.* u_cfg_reset.* u_clock_divider.*}
