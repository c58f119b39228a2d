// Daloa-RXPCS top
module rxpcs_top (
  // clocks, resets and test, west edge
  input  logic         clk_core,
  input  logic         clk_l25,
  input  logic         clk_l10,
  input  logic         clk_m25,
  input  logic         clk_m10,
  output logic         cfg_clk,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in_top,
  output logic [3:0]   scan_out_top,

  // AXI4-Lite, west edge
  input  logic         s_axil_aresetn,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // decoder port, north edge
  output logic [255:0] dec_tx_data,
  output logic [2:0]   dec_tx_chan,
  output logic         dec_tx_sof,
  output logic         dec_tx_eof,
  output logic         dec_tx_valid,
  input  logic         dec_tx_ready,
  input  logic [255:0] dec_rx_data,
  input  logic [2:0]   dec_rx_chan,
  input  logic         dec_rx_sof,
  input  logic         dec_rx_eof,
  input  logic         dec_rx_valid,
  output logic         dec_rx_ready,

  // channels, south edge: channel c owns bits of index c
  input  logic [255:0] serdes_rxd,
  output logic [511:0] mac_rxd,
  output logic [63:0]  mac_rxc,
  input  logic [7:0]   rst_line_n,
  input  logic [7:0]   rst_mac_n,
  input  logic [23:0]  scan_in_ch,
  output logic [23:0]  scan_out_ch
);

endmodule
