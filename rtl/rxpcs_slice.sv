// Channel slice
module rxpcs_slice #(
  parameter int FIFO_DEPTH = rxpcs_pkg::FIFO_DEPTH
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


  import rxpcs_pkg::*;

  logic         core_clock;
  logic         line_clock;
  logic         mac_clock;
  logic         line_on_25;
  logic         line_on_10;
  logic         mac_on_25;
  logic         mac_on_10;

  logic         core_rst_n;
  logic         line_rst_n;
  logic         mac_rst_n;
  logic         line_reset_in_n;
  logic         mac_reset_in_n;
  logic         line_switching;
  logic         mac_switching;
  logic         line_hold;

  logic         enable_reg;
  logic         rate_10g_reg;
  logic [3:0]   threshold_reg;
  logic [7:0]   config_settle;
  logic         config_load;
  logic [4:0]   config_word;
  logic [4:0]   line_config;
  logic [4:0]   line_config_last;
  logic         line_config_stable;
  logic         line_enable;
  logic [3:0]   line_threshold;
  logic [31:0]  serdes_word;
  logic [31:0]  line_data;
  logic         line_hit;
  logic [4:0]   line_hit_offset;
  logic         word_valid;
  logic [127:0] word_data;
  logic [7:0]   word_index;
  logic         line_delimiter;
  logic         line_burst_end;
  logic         line_overflow;
  logic         ingress_ready;

  logic [135:0] ingress_data;
  logic         ingress_empty;
  logic         ingress_flush;
  logic         ingress_pop;

  logic         egress_valid_reg;
  logic         egress_first_reg;
  logic [127:0] egress_data_reg;
  logic         egress_overflow;
  logic [128:0] egress_data;
  logic         egress_empty;
  logic         egress_flush;
  logic         egress_pop;

  // core clock through a cell like the mux's last, to match insertion delay
  clock_select u_core_clock_select (
    .clk_func (clk_core),
    .clk_test (clk_core),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  // Configuration at the north edge. These follow the register block in every cycle, also in a core
  // reset, so that a core reset never switches the rate or disables the channel.
  always_ff @(posedge core_clock) begin
    enable_reg <= cfg_enable;
    rate_10g_reg <= cfg_rate_10g;
    threshold_reg <= cfg_threshold;
  end

  // line and MAC clocks
  glitch_free_clock_mux u_line_clock_mux (
    .clk_25    (clk_l25),
    .clk_10    (clk_l10),
    .clk_test  (clk_core),
    .select_10g(rate_10g_reg),
    .test_mode (test_mode),
    .rst_n     (rst_line_n),
    .clk_out   (line_clock),
    .on_25     (line_on_25),
    .on_10     (line_on_10)
  );

  glitch_free_clock_mux u_mac_clock_mux (
    .clk_25    (clk_m25),
    .clk_10    (clk_m10),
    .clk_test  (clk_core),
    .select_10g(rate_10g_reg),
    .test_mode (test_mode),
    .rst_n     (rst_mac_n),
    .clk_out   (mac_clock),
    .on_25     (mac_on_25),
    .on_10     (mac_on_10)
  );

  // domain resets
  reset_synchronizer u_core_reset (
    .clk      (core_clock),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  assign line_reset_in_n = rst_line_n & ~line_switching;
  assign mac_reset_in_n = rst_mac_n & ~mac_switching;

  reset_synchronizer u_line_reset (
    .clk      (line_clock),
    .rst_in_n (line_reset_in_n),
    .rst_out_n(line_rst_n)
  );

  reset_synchronizer u_mac_reset (
    .clk      (mac_clock),
    .rst_in_n (mac_reset_in_n),
    .rst_out_n(mac_rst_n)
  );

  slice_control u_control (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .rate_10g      (rate_10g_reg),
    .line_on_25    (line_on_25),
    .line_on_10    (line_on_10),
    .line_rst_n    (line_rst_n),
    .mac_on_25     (mac_on_25),
    .mac_on_10     (mac_on_10),
    .mac_rst_n     (mac_rst_n),
    .line_switching(line_switching),
    .mac_switching (mac_switching),
    .line_ready    (line_ready),
    .mac_ready     (mac_ready),
    .line_hold     (line_hold)
  );

  // Line configuration, core side. The word takes a new value no sooner than 9 cycles after its last
  // change, so that the line side can tell a capture in mid-change from a word that was held. Neither
  // register has a reset, so that a core reset changes no configuration, and an unknown start is gone
  // once the hold-off has filled with ones.
  assign config_load = &config_settle;

  always_ff @(posedge core_clock) begin
    if (config_load) begin
      config_word <= {enable_reg, threshold_reg};
    end
    if (config_load && config_word != {enable_reg, threshold_reg}) begin
      config_settle <= '0;
    end else begin
      config_settle <= {config_settle[6:0], 1'b1};
    end
  end

  // Line configuration, line side. Only a word that two line edges in a row show alike is taken. A
  // new THRESHOLD waits while the channel stays enabled, and a word that enables the channel brings
  // its own. The line clock stops during a line reset and a rate switch, so the line side misses any
  // word written meanwhile: the line reset clears the line copy of ENABLE, and the first word taken
  // after the release brings both ENABLE and THRESHOLD. THRESHOLD and the synchronizers have no
  // reset, as a line reset needs none of their values.
  for (genvar b = 0; b < 5; b++) begin : g_config_sync
    sync_cell u_config_sync (
      .clk(line_clock),
      .d  (config_word[b]),
      .q  (line_config[b])
    );
  end

  always_ff @(posedge line_clock) begin
    line_config_last <= line_config;
  end

  assign line_config_stable = line_config == line_config_last;

  always_ff @(posedge line_clock) begin
    if (!line_rst_n) begin
      line_enable <= 1'b0;
    end else if (line_config_stable) begin
      line_enable <= line_config[4];
    end
  end

  always_ff @(posedge line_clock) begin
    if (line_config_stable && !(line_enable && line_config[4])) begin
      line_threshold <= line_config[3:0];
    end
  end

  // capture the SerDes word at the south edge
  always_ff @(posedge line_clock) begin
    serdes_word <= serdes_rxd;
  end

  // find bursts and cut codewords
  delimiter_correlator u_correlator (
    .clk       (line_clock),
    .rst_n     (line_rst_n),
    .rxd       (serdes_word),
    .threshold (line_threshold),
    .data_out  (line_data),
    .hit       (line_hit),
    .hit_offset(line_hit_offset)
  );

  block_aligner u_aligner (
    .clk          (line_clock),
    .rst_n        (line_rst_n),
    .data_in      (line_data),
    .hit          (line_hit),
    .hit_offset   (line_hit_offset),
    .enable       (line_enable),
    .threshold    (line_threshold),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_index   (word_index),
    .evt_delimiter(line_delimiter),
    .evt_burst_end(line_burst_end)
  );

  // ingress words to clk_core
  async_fifo #(
    .WIDTH(136),
    .DEPTH(FIFO_DEPTH)
  ) u_ingress_fifo (
    .test_mode  (test_mode),
    .wr_clk     (line_clock),
    .wr_rst_n   (line_rst_n),
    .wr_valid   (word_valid),
    .wr_data    ({word_index, word_data}),
    .wr_ready   (ingress_ready),
    .wr_overflow(line_overflow),
    .rd_clk     (core_clock),
    .rd_rst_n   (core_rst_n),
    .rd_pop     (ingress_pop),
    .rd_data    (ingress_data),
    .rd_empty   (ingress_empty),
    .rd_flush   (ingress_flush)
  );

  // the top takes a word in every cycle
  assign ingress_pop = ~ingress_empty;

  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      ing_valid <= 1'b0;
      ing_index <= '0;
      ing_data <= '0;
    end else begin
      ing_valid <= ingress_pop;
      if (ingress_pop) begin
        ing_index <= ingress_data[135:128];
        ing_data <= ingress_data[127:0];
      end
    end
  end

  // line events to clk_core
  event_synchronizer u_delimiter_event (
    .src_clk  (line_clock),
    .src_rst_n(line_rst_n),
    .src_event(line_delimiter),
    .dst_clk  (core_clock),
    .dst_rst_n(core_rst_n),
    .dst_hold (line_hold),
    .dst_event(evt_delimiter)
  );

  event_synchronizer u_burst_end_event (
    .src_clk  (line_clock),
    .src_rst_n(line_rst_n),
    .src_event(line_burst_end),
    .dst_clk  (core_clock),
    .dst_rst_n(core_rst_n),
    .dst_hold (line_hold),
    .dst_event(evt_burst_end)
  );

  event_synchronizer u_overflow_event (
    .src_clk  (line_clock),
    .src_rst_n(line_rst_n),
    .src_event(line_overflow),
    .dst_clk  (core_clock),
    .dst_rst_n(core_rst_n),
    .dst_hold (line_hold),
    .dst_event(evt_overflow)
  );

  // Egress words at the north edge. egr_ready already allows for the word held here, so the word
  // can always be written a cycle later. The data needs no reset, since it is written only with the
  // valid flag.
  always_ff @(posedge core_clock) begin
    if (!core_rst_n) begin
      egress_valid_reg <= 1'b0;
    end else begin
      egress_valid_reg <= egr_valid & egr_ready;
    end
  end

  always_ff @(posedge core_clock) begin
    egress_first_reg <= egr_first;
    egress_data_reg <= egr_data;
  end

  async_fifo #(
    .WIDTH(129),
    .DEPTH(FIFO_DEPTH)
  ) u_egress_fifo (
    .test_mode  (test_mode),
    .wr_clk     (core_clock),
    .wr_rst_n   (core_rst_n),
    .wr_valid   (egress_valid_reg),
    .wr_data    ({egress_first_reg, egress_data_reg}),
    .wr_ready   (egr_ready),
    .wr_overflow(egress_overflow),
    .rd_clk     (mac_clock),
    .rd_rst_n   (mac_rst_n),
    .rd_pop     (egress_pop),
    .rd_data    (egress_data),
    .rd_empty   (egress_empty),
    .rd_flush   (egress_flush)
  );

  idle_reinserter u_reinserter (
    .clk       (mac_clock),
    .rst_n     (mac_rst_n),
    .fifo_data (egress_data),
    .fifo_empty(egress_empty),
    .fifo_flush(egress_flush),
    .fifo_pop  (egress_pop),
    .mac_rxd   (mac_rxd),
    .mac_rxc   (mac_rxc)
  );

  // The flow stitches the scan chains, so the RTL leaves them open.
  assign scan_out = '0;

`ifndef SYNTHESIS
  // Check the spacing of changes to the line configuration. The first edge only fills config_before,
  // whose start value is random in a two-state simulation.
  /* verilator lint_off PROCASSINIT */
  int config_age = 8;
  logic config_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [4:0] config_before;

  always_ff @(posedge core_clock) begin
    config_before <= config_word;
    config_seen <= 1'b1;
    if (config_seen && !$isunknown(config_before) && config_word != config_before) begin
      assert (config_age >= 8)
        else $error("%m: line configuration changed again after %0d cycles", config_age);
      config_age <= 1;
    end else if (config_age < 8) begin
      config_age <= config_age + 1;
    end
  end
`endif

endmodule
