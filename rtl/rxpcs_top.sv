// Daloa-RXPCS top
// Waive the mixed use of rst_core_n: the reset synchronizers take it
// asynchronously, and the divider samples it in a synchronizer on purpose.
/* verilator lint_off SYNCASYNCNET */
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
/* verilator lint_on SYNCASYNCNET */

  // Clocks and resets
  logic clk_cfg;
  logic cfg_phase;
  logic core_rst_n;
  logic port_rst_n;
  logic cfg_rst_n;

  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  // The decoder port gets its own copy of the core reset, which keeps the
  // large reset tree off the paths to dec_tx_valid and dec_rx_ready.
  reset_synchronizer u_port_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (port_rst_n)
  );

  clock_divider u_clock_divider (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .clk_cfg    (clk_cfg),
    .cfg_phase  (cfg_phase)
  );

  assign cfg_clk = clk_cfg;

  reset_synchronizer u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (s_axil_aresetn),
    .rst_out_n (cfg_rst_n)
  );

  // Channel control, clk_core domain
  logic [7:0]        cfg_enable;
  logic [7:0]        cfg_rate_10g;
  logic [7:0][3:0]   cfg_threshold;

  // Slice interface
  logic [7:0]        ing_valid;
  logic [7:0][127:0] ing_data;
  logic [7:0][7:0]   ing_index;
  logic [7:0]        line_ready;
  logic [7:0]        egr_valid;
  logic [7:0][127:0] egr_data;
  logic [7:0]        egr_first;
  logic [7:0]        egr_ready;
  logic [7:0]        mac_ready;
  logic [7:0]        evt_delimiter;
  logic [7:0]        evt_burst_end;
  logic [7:0]        evt_overflow;

  // Codeword buffers and dispatcher
  logic [7:0]        codeword_ready;
  logic [7:0]        read_start;
  logic              read_allowed;
  logic [7:0]        read_issued;
  logic [7:0]        read_done;
  logic [7:0]        beat_valid;
  logic [7:0]        beat_sof;
  logic [7:0]        beat_eof;
  logic [7:0][255:0] beat_data;
  logic [7:0]        evt_codeword;
  logic [7:0]        evt_cw_dropped;
  logic [7:0]        flushing;
  logic [7:0]        in_flight_empty;
  logic [7:0]        payload_clear;
  logic [7:0]        in_flight;

  // Return path and payload buffers
  logic [7:0]        returned;
  logic [7:0]        row_write;
  logic [5:0]        row_index;
  logic [255:0]      row_data;
  logic [7:0]        payload_release;
  logic [7:0]        evt_crc_error;
  logic [7:0]        evt_ret_dropped;
  logic [7:0]        evt_ret_malformed;
  logic [7:0]        evt_payload;
  logic [7:0]        evt_payload_cut;

  // Channel 0
  rxpcs_slice u_slice_0 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[0]),
    .cfg_rate_10g  (cfg_rate_10g[0]),
    .cfg_threshold (cfg_threshold[0]),
    .ing_valid     (ing_valid[0]),
    .ing_data      (ing_data[0]),
    .ing_index     (ing_index[0]),
    .line_ready    (line_ready[0]),
    .egr_valid     (egr_valid[0]),
    .egr_data      (egr_data[0]),
    .egr_first     (egr_first[0]),
    .egr_ready     (egr_ready[0]),
    .mac_ready     (mac_ready[0]),
    .evt_delimiter (evt_delimiter[0]),
    .evt_burst_end (evt_burst_end[0]),
    .evt_overflow  (evt_overflow[0]),
    .serdes_rxd    (serdes_rxd[31:0]),
    .mac_rxd       (mac_rxd[63:0]),
    .mac_rxc       (mac_rxc[7:0]),
    .rst_line_n    (rst_line_n[0]),
    .rst_mac_n     (rst_mac_n[0]),
    .scan_in       (scan_in_ch[2:0]),
    .scan_out      (scan_out_ch[2:0])
  );

  codeword_buffer u_codeword_buffer_0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[0]),
    .ing_data       (ing_data[0]),
    .ing_index      (ing_index[0]),
    .line_ready     (line_ready[0]),
    .read_start     (read_start[0]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[0]),
    .read_issued    (read_issued[0]),
    .read_done      (read_done[0]),
    .beat_valid     (beat_valid[0]),
    .beat_sof       (beat_sof[0]),
    .beat_eof       (beat_eof[0]),
    .beat_data      (beat_data[0]),
    .evt_stored     (evt_codeword[0]),
    .evt_dropped    (evt_cw_dropped[0])
  );

  payload_buffer u_payload_buffer_0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[0]),
    .row_write       (row_write[0]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[0]),
    .egr_valid       (egr_valid[0]),
    .egr_data        (egr_data[0]),
    .egr_first       (egr_first[0]),
    .egr_ready       (egr_ready[0]),
    .evt_sent        (evt_payload[0]),
    .evt_cut         (evt_payload_cut[0])
  );

  // Channel 1
  rxpcs_slice u_slice_1 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[1]),
    .cfg_rate_10g  (cfg_rate_10g[1]),
    .cfg_threshold (cfg_threshold[1]),
    .ing_valid     (ing_valid[1]),
    .ing_data      (ing_data[1]),
    .ing_index     (ing_index[1]),
    .line_ready    (line_ready[1]),
    .egr_valid     (egr_valid[1]),
    .egr_data      (egr_data[1]),
    .egr_first     (egr_first[1]),
    .egr_ready     (egr_ready[1]),
    .mac_ready     (mac_ready[1]),
    .evt_delimiter (evt_delimiter[1]),
    .evt_burst_end (evt_burst_end[1]),
    .evt_overflow  (evt_overflow[1]),
    .serdes_rxd    (serdes_rxd[63:32]),
    .mac_rxd       (mac_rxd[127:64]),
    .mac_rxc       (mac_rxc[15:8]),
    .rst_line_n    (rst_line_n[1]),
    .rst_mac_n     (rst_mac_n[1]),
    .scan_in       (scan_in_ch[5:3]),
    .scan_out      (scan_out_ch[5:3])
  );

  codeword_buffer u_codeword_buffer_1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[1]),
    .ing_data       (ing_data[1]),
    .ing_index      (ing_index[1]),
    .line_ready     (line_ready[1]),
    .read_start     (read_start[1]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[1]),
    .read_issued    (read_issued[1]),
    .read_done      (read_done[1]),
    .beat_valid     (beat_valid[1]),
    .beat_sof       (beat_sof[1]),
    .beat_eof       (beat_eof[1]),
    .beat_data      (beat_data[1]),
    .evt_stored     (evt_codeword[1]),
    .evt_dropped    (evt_cw_dropped[1])
  );

  payload_buffer u_payload_buffer_1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[1]),
    .row_write       (row_write[1]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[1]),
    .egr_valid       (egr_valid[1]),
    .egr_data        (egr_data[1]),
    .egr_first       (egr_first[1]),
    .egr_ready       (egr_ready[1]),
    .evt_sent        (evt_payload[1]),
    .evt_cut         (evt_payload_cut[1])
  );

  // Channel 2
  rxpcs_slice u_slice_2 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[2]),
    .cfg_rate_10g  (cfg_rate_10g[2]),
    .cfg_threshold (cfg_threshold[2]),
    .ing_valid     (ing_valid[2]),
    .ing_data      (ing_data[2]),
    .ing_index     (ing_index[2]),
    .line_ready    (line_ready[2]),
    .egr_valid     (egr_valid[2]),
    .egr_data      (egr_data[2]),
    .egr_first     (egr_first[2]),
    .egr_ready     (egr_ready[2]),
    .mac_ready     (mac_ready[2]),
    .evt_delimiter (evt_delimiter[2]),
    .evt_burst_end (evt_burst_end[2]),
    .evt_overflow  (evt_overflow[2]),
    .serdes_rxd    (serdes_rxd[95:64]),
    .mac_rxd       (mac_rxd[191:128]),
    .mac_rxc       (mac_rxc[23:16]),
    .rst_line_n    (rst_line_n[2]),
    .rst_mac_n     (rst_mac_n[2]),
    .scan_in       (scan_in_ch[8:6]),
    .scan_out      (scan_out_ch[8:6])
  );

  codeword_buffer u_codeword_buffer_2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[2]),
    .ing_data       (ing_data[2]),
    .ing_index      (ing_index[2]),
    .line_ready     (line_ready[2]),
    .read_start     (read_start[2]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[2]),
    .read_issued    (read_issued[2]),
    .read_done      (read_done[2]),
    .beat_valid     (beat_valid[2]),
    .beat_sof       (beat_sof[2]),
    .beat_eof       (beat_eof[2]),
    .beat_data      (beat_data[2]),
    .evt_stored     (evt_codeword[2]),
    .evt_dropped    (evt_cw_dropped[2])
  );

  payload_buffer u_payload_buffer_2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[2]),
    .row_write       (row_write[2]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[2]),
    .egr_valid       (egr_valid[2]),
    .egr_data        (egr_data[2]),
    .egr_first       (egr_first[2]),
    .egr_ready       (egr_ready[2]),
    .evt_sent        (evt_payload[2]),
    .evt_cut         (evt_payload_cut[2])
  );

  // Channel 3
  rxpcs_slice u_slice_3 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[3]),
    .cfg_rate_10g  (cfg_rate_10g[3]),
    .cfg_threshold (cfg_threshold[3]),
    .ing_valid     (ing_valid[3]),
    .ing_data      (ing_data[3]),
    .ing_index     (ing_index[3]),
    .line_ready    (line_ready[3]),
    .egr_valid     (egr_valid[3]),
    .egr_data      (egr_data[3]),
    .egr_first     (egr_first[3]),
    .egr_ready     (egr_ready[3]),
    .mac_ready     (mac_ready[3]),
    .evt_delimiter (evt_delimiter[3]),
    .evt_burst_end (evt_burst_end[3]),
    .evt_overflow  (evt_overflow[3]),
    .serdes_rxd    (serdes_rxd[127:96]),
    .mac_rxd       (mac_rxd[255:192]),
    .mac_rxc       (mac_rxc[31:24]),
    .rst_line_n    (rst_line_n[3]),
    .rst_mac_n     (rst_mac_n[3]),
    .scan_in       (scan_in_ch[11:9]),
    .scan_out      (scan_out_ch[11:9])
  );

  codeword_buffer u_codeword_buffer_3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[3]),
    .ing_data       (ing_data[3]),
    .ing_index      (ing_index[3]),
    .line_ready     (line_ready[3]),
    .read_start     (read_start[3]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[3]),
    .read_issued    (read_issued[3]),
    .read_done      (read_done[3]),
    .beat_valid     (beat_valid[3]),
    .beat_sof       (beat_sof[3]),
    .beat_eof       (beat_eof[3]),
    .beat_data      (beat_data[3]),
    .evt_stored     (evt_codeword[3]),
    .evt_dropped    (evt_cw_dropped[3])
  );

  payload_buffer u_payload_buffer_3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[3]),
    .row_write       (row_write[3]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[3]),
    .egr_valid       (egr_valid[3]),
    .egr_data        (egr_data[3]),
    .egr_first       (egr_first[3]),
    .egr_ready       (egr_ready[3]),
    .evt_sent        (evt_payload[3]),
    .evt_cut         (evt_payload_cut[3])
  );

  // Channel 4
  rxpcs_slice u_slice_4 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[4]),
    .cfg_rate_10g  (cfg_rate_10g[4]),
    .cfg_threshold (cfg_threshold[4]),
    .ing_valid     (ing_valid[4]),
    .ing_data      (ing_data[4]),
    .ing_index     (ing_index[4]),
    .line_ready    (line_ready[4]),
    .egr_valid     (egr_valid[4]),
    .egr_data      (egr_data[4]),
    .egr_first     (egr_first[4]),
    .egr_ready     (egr_ready[4]),
    .mac_ready     (mac_ready[4]),
    .evt_delimiter (evt_delimiter[4]),
    .evt_burst_end (evt_burst_end[4]),
    .evt_overflow  (evt_overflow[4]),
    .serdes_rxd    (serdes_rxd[159:128]),
    .mac_rxd       (mac_rxd[319:256]),
    .mac_rxc       (mac_rxc[39:32]),
    .rst_line_n    (rst_line_n[4]),
    .rst_mac_n     (rst_mac_n[4]),
    .scan_in       (scan_in_ch[14:12]),
    .scan_out      (scan_out_ch[14:12])
  );

  codeword_buffer u_codeword_buffer_4 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[4]),
    .ing_data       (ing_data[4]),
    .ing_index      (ing_index[4]),
    .line_ready     (line_ready[4]),
    .read_start     (read_start[4]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[4]),
    .read_issued    (read_issued[4]),
    .read_done      (read_done[4]),
    .beat_valid     (beat_valid[4]),
    .beat_sof       (beat_sof[4]),
    .beat_eof       (beat_eof[4]),
    .beat_data      (beat_data[4]),
    .evt_stored     (evt_codeword[4]),
    .evt_dropped    (evt_cw_dropped[4])
  );

  payload_buffer u_payload_buffer_4 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[4]),
    .row_write       (row_write[4]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[4]),
    .egr_valid       (egr_valid[4]),
    .egr_data        (egr_data[4]),
    .egr_first       (egr_first[4]),
    .egr_ready       (egr_ready[4]),
    .evt_sent        (evt_payload[4]),
    .evt_cut         (evt_payload_cut[4])
  );

  // Channel 5
  rxpcs_slice u_slice_5 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[5]),
    .cfg_rate_10g  (cfg_rate_10g[5]),
    .cfg_threshold (cfg_threshold[5]),
    .ing_valid     (ing_valid[5]),
    .ing_data      (ing_data[5]),
    .ing_index     (ing_index[5]),
    .line_ready    (line_ready[5]),
    .egr_valid     (egr_valid[5]),
    .egr_data      (egr_data[5]),
    .egr_first     (egr_first[5]),
    .egr_ready     (egr_ready[5]),
    .mac_ready     (mac_ready[5]),
    .evt_delimiter (evt_delimiter[5]),
    .evt_burst_end (evt_burst_end[5]),
    .evt_overflow  (evt_overflow[5]),
    .serdes_rxd    (serdes_rxd[191:160]),
    .mac_rxd       (mac_rxd[383:320]),
    .mac_rxc       (mac_rxc[47:40]),
    .rst_line_n    (rst_line_n[5]),
    .rst_mac_n     (rst_mac_n[5]),
    .scan_in       (scan_in_ch[17:15]),
    .scan_out      (scan_out_ch[17:15])
  );

  codeword_buffer u_codeword_buffer_5 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[5]),
    .ing_data       (ing_data[5]),
    .ing_index      (ing_index[5]),
    .line_ready     (line_ready[5]),
    .read_start     (read_start[5]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[5]),
    .read_issued    (read_issued[5]),
    .read_done      (read_done[5]),
    .beat_valid     (beat_valid[5]),
    .beat_sof       (beat_sof[5]),
    .beat_eof       (beat_eof[5]),
    .beat_data      (beat_data[5]),
    .evt_stored     (evt_codeword[5]),
    .evt_dropped    (evt_cw_dropped[5])
  );

  payload_buffer u_payload_buffer_5 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[5]),
    .row_write       (row_write[5]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[5]),
    .egr_valid       (egr_valid[5]),
    .egr_data        (egr_data[5]),
    .egr_first       (egr_first[5]),
    .egr_ready       (egr_ready[5]),
    .evt_sent        (evt_payload[5]),
    .evt_cut         (evt_payload_cut[5])
  );

  // Channel 6
  rxpcs_slice u_slice_6 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[6]),
    .cfg_rate_10g  (cfg_rate_10g[6]),
    .cfg_threshold (cfg_threshold[6]),
    .ing_valid     (ing_valid[6]),
    .ing_data      (ing_data[6]),
    .ing_index     (ing_index[6]),
    .line_ready    (line_ready[6]),
    .egr_valid     (egr_valid[6]),
    .egr_data      (egr_data[6]),
    .egr_first     (egr_first[6]),
    .egr_ready     (egr_ready[6]),
    .mac_ready     (mac_ready[6]),
    .evt_delimiter (evt_delimiter[6]),
    .evt_burst_end (evt_burst_end[6]),
    .evt_overflow  (evt_overflow[6]),
    .serdes_rxd    (serdes_rxd[223:192]),
    .mac_rxd       (mac_rxd[447:384]),
    .mac_rxc       (mac_rxc[55:48]),
    .rst_line_n    (rst_line_n[6]),
    .rst_mac_n     (rst_mac_n[6]),
    .scan_in       (scan_in_ch[20:18]),
    .scan_out      (scan_out_ch[20:18])
  );

  codeword_buffer u_codeword_buffer_6 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[6]),
    .ing_data       (ing_data[6]),
    .ing_index      (ing_index[6]),
    .line_ready     (line_ready[6]),
    .read_start     (read_start[6]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[6]),
    .read_issued    (read_issued[6]),
    .read_done      (read_done[6]),
    .beat_valid     (beat_valid[6]),
    .beat_sof       (beat_sof[6]),
    .beat_eof       (beat_eof[6]),
    .beat_data      (beat_data[6]),
    .evt_stored     (evt_codeword[6]),
    .evt_dropped    (evt_cw_dropped[6])
  );

  payload_buffer u_payload_buffer_6 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[6]),
    .row_write       (row_write[6]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[6]),
    .egr_valid       (egr_valid[6]),
    .egr_data        (egr_data[6]),
    .egr_first       (egr_first[6]),
    .egr_ready       (egr_ready[6]),
    .evt_sent        (evt_payload[6]),
    .evt_cut         (evt_payload_cut[6])
  );

  // Channel 7
  rxpcs_slice u_slice_7 (
    .clk_core      (clk_core),
    .clk_l25       (clk_l25),
    .clk_l10       (clk_l10),
    .clk_m25       (clk_m25),
    .clk_m10       (clk_m10),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_core_n    (rst_core_n),
    .cfg_enable    (cfg_enable[7]),
    .cfg_rate_10g  (cfg_rate_10g[7]),
    .cfg_threshold (cfg_threshold[7]),
    .ing_valid     (ing_valid[7]),
    .ing_data      (ing_data[7]),
    .ing_index     (ing_index[7]),
    .line_ready    (line_ready[7]),
    .egr_valid     (egr_valid[7]),
    .egr_data      (egr_data[7]),
    .egr_first     (egr_first[7]),
    .egr_ready     (egr_ready[7]),
    .mac_ready     (mac_ready[7]),
    .evt_delimiter (evt_delimiter[7]),
    .evt_burst_end (evt_burst_end[7]),
    .evt_overflow  (evt_overflow[7]),
    .serdes_rxd    (serdes_rxd[255:224]),
    .mac_rxd       (mac_rxd[511:448]),
    .mac_rxc       (mac_rxc[63:56]),
    .rst_line_n    (rst_line_n[7]),
    .rst_mac_n     (rst_mac_n[7]),
    .scan_in       (scan_in_ch[23:21]),
    .scan_out      (scan_out_ch[23:21])
  );

  codeword_buffer u_codeword_buffer_7 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .ing_valid      (ing_valid[7]),
    .ing_data       (ing_data[7]),
    .ing_index      (ing_index[7]),
    .line_ready     (line_ready[7]),
    .read_start     (read_start[7]),
    .read_allowed   (read_allowed),
    .codeword_ready (codeword_ready[7]),
    .read_issued    (read_issued[7]),
    .read_done      (read_done[7]),
    .beat_valid     (beat_valid[7]),
    .beat_sof       (beat_sof[7]),
    .beat_eof       (beat_eof[7]),
    .beat_data      (beat_data[7]),
    .evt_stored     (evt_codeword[7]),
    .evt_dropped    (evt_cw_dropped[7])
  );

  payload_buffer u_payload_buffer_7 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .clear           (payload_clear[7]),
    .row_write       (row_write[7]),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release[7]),
    .egr_valid       (egr_valid[7]),
    .egr_data        (egr_data[7]),
    .egr_first       (egr_first[7]),
    .egr_ready       (egr_ready[7]),
    .evt_sent        (evt_payload[7]),
    .evt_cut         (evt_payload_cut[7])
  );

  // Shared units
  decoder_dispatcher u_decoder_dispatcher (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .rate_10g        (cfg_rate_10g),
    .mac_ready       (mac_ready),
    .returned        (returned),
    .flushing        (flushing),
    .in_flight_empty (in_flight_empty),
    .payload_clear   (payload_clear),
    .in_flight_total (in_flight),
    .codeword_ready  (codeword_ready),
    .read_issued     (read_issued),
    .read_done       (read_done),
    .read_start      (read_start),
    .read_allowed    (read_allowed),
    .beat_valid      (beat_valid),
    .beat_sof        (beat_sof),
    .beat_eof        (beat_eof),
    .beat_data       (beat_data),
    .dec_tx_data     (dec_tx_data),
    .dec_tx_chan     (dec_tx_chan),
    .dec_tx_sof      (dec_tx_sof),
    .dec_tx_eof      (dec_tx_eof),
    .dec_tx_valid    (dec_tx_valid),
    .dec_tx_ready    (dec_tx_ready)
  );

  return_path u_return_path (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .port_rst_n      (port_rst_n),
    .dec_rx_data     (dec_rx_data),
    .dec_rx_chan     (dec_rx_chan),
    .dec_rx_sof      (dec_rx_sof),
    .dec_rx_eof      (dec_rx_eof),
    .dec_rx_valid    (dec_rx_valid),
    .dec_rx_ready    (dec_rx_ready),
    .flushing        (flushing),
    .in_flight_empty (in_flight_empty),
    .returned        (returned),
    .row_write       (row_write),
    .row_index       (row_index),
    .row_data        (row_data),
    .payload_release (payload_release),
    .evt_crc_error   (evt_crc_error),
    .evt_ret_dropped (evt_ret_dropped),
    .evt_ret_malformed (evt_ret_malformed)
  );

  axil_registers u_axil_registers (
    .clk_cfg         (clk_cfg),
    .cfg_rst_n       (cfg_rst_n),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .cfg_phase       (cfg_phase),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .mac_ready       (mac_ready),
    .line_ready      (line_ready),
    .flushing        (flushing),
    .in_flight       (in_flight),
    .evt_delimiter   (evt_delimiter),
    .evt_burst_end   (evt_burst_end),
    .evt_codeword    (evt_codeword),
    .evt_cw_dropped  (evt_cw_dropped),
    .evt_crc_error   (evt_crc_error),
    .evt_ret_dropped (evt_ret_dropped),
    .evt_payload     (evt_payload),
    .evt_payload_cut (evt_payload_cut),
    .evt_overflow    (evt_overflow),
    .evt_ret_malformed (evt_ret_malformed),
    .cfg_enable      (cfg_enable),
    .cfg_rate_10g    (cfg_rate_10g),
    .cfg_threshold   (cfg_threshold)
  );

  // The flow replaces these ties when it stitches the chains.
  assign scan_out_top = 4'd0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in_top;

endmodule
