# Channel slice settings

source [file join $flow_root lib asap7.tcl]
set design rxpcs_slice

# Floorplan
set utilization 0.52
set aspect_ratio 2.0
set core_margin 1.08
set width_step 0.432
set height_step 0.54

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_signal_layer M6
set top_supply_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Pins, west to east along each edge, with the share of the edge that each group takes
set pin_groups {
  south {
    {0.02 0.30 {serdes_rxd[*]}}
    {0.32 0.40 {rst_line_n scan_in[*] scan_out[*] rst_mac_n}}
    {0.42 0.98 {mac_rxd[*] mac_rxc[*]}}
  }
  north {
    {0.02 0.44 {egr_valid egr_first egr_data[*] egr_ready}}
    {0.46 0.56 {clk_core clk_l25 clk_l10 clk_m25 clk_m10 test_mode scan_en rst_core_n
                cfg_enable cfg_rate_10g cfg_threshold[*] mac_ready line_ready evt_*}}
    {0.58 0.98 {ing_valid ing_index[*] ing_data[*]}}
  }
}

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.144 pitch 4.32 offset 1.08}
set strap_m6 {width 0.288 spacing 0.192 pitch 5.4 offset 1.35}

# Scan: one chain per clock domain
set scan_domains {
  line {clk_l25 clk_l10 *line*}
  mac {clk_m25 clk_m10 *mac*}
  core {clk_core}
}
set scan_chains {
  line {{scan_in[0] scan_out[0]}}
  mac {{scan_in[1] scan_out[1]}}
  core {{scan_in[2] scan_out[2]}}
}
set scan_enable scan_en
set scan_enable_fanout 24

# Keep synchronizers and the clock muxes off the chains, found by register and instance name
set scan_exclude {
  *sync_stage[12]* *sync_reset_stage[12]*
  *u_line_clock_mux[./]* *u_mac_clock_mux[./]*
}

# Placement
set place_density 0.62
