// Channel slice
module rxpcs_slice #(
  parameter int FIFO_DEPTH = 8
) (
  // clocks and test, north edge
  input  logic         clk_core,
  input  logic         clk_l25,
  input  logic         clk_l10,
  input  logic         clk_m25,
  input  logic         clk_m10,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         rst_core_n,

  // configuration, clk_core domain, north edge
  input  logic         cfg_enable,
  input  logic         cfg_rate_10g,
  input  logic [3:0]   cfg_threshold,

  // ingress words to the top, clk_core domain, north edge
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic [7:0]   ing_index,
  output logic         line_ready,

  // egress words from the top, clk_core domain, north edge
  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic         egr_first,
  output logic         egr_ready,
  output logic         mac_ready,

  // events, one clk_core cycle each, north edge
  output logic         evt_delimiter,
  output logic         evt_burst_end,
  output logic         evt_overflow,

  // SerDes, MAC, resets and scan, south edge
  input  logic [31:0]  serdes_rxd,
  output logic [63:0]  mac_rxd,
  output logic [7:0]   mac_rxc,
  input  logic         rst_line_n,
  input  logic         rst_mac_n,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

endmodule
