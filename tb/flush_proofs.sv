// FIFO flush proofs

`ifdef CLOCK_RATIO

// Clock ratio of the functional modes. clk_core (1.0 ns) has one or two rising edges strictly inside
// every clk_l25 period (1.2412 ns) and three or four inside every clk_l10 period (3.1030 ns), and the
// asynchronous clocks never rise together. Read with the native reader, which has the global clock.
module clock_ratio (
  input logic clk_core,
  input logic clk_l25,
  input logic clk_l10
);

  logic       core_last;
  logic       l25_last;
  logic       l10_last;
  logic       l25_started;
  logic       l10_started;
  logic [1:0] core_in_l25;
  logic [2:0] core_in_l10;
  logic       core_rise;
  logic       l25_rise;
  logic       l10_rise;

  initial begin
    core_last = 1'b0;
    l25_last = 1'b0;
    l10_last = 1'b0;
    l25_started = 1'b0;
    l10_started = 1'b0;
    core_in_l25 = 2'd0;
    core_in_l10 = 3'd0;
  end

  assign core_rise = clk_core & ~core_last;
  assign l25_rise = clk_l25 & ~l25_last;
  assign l10_rise = clk_l10 & ~l10_last;

  // count core edges since the last edge of each line clock, up to 3 and 7
  always @($global_clock) begin
    core_last <= clk_core;
    l25_last <= clk_l25;
    l10_last <= clk_l10;
    if (l25_rise) begin
      l25_started <= 1'b1;
      core_in_l25 <= 2'd0;
    end else if (core_rise && core_in_l25 != 2'd3) begin
      core_in_l25 <= core_in_l25 + 2'd1;
    end
    if (l10_rise) begin
      l10_started <= 1'b1;
      core_in_l10 <= 3'd0;
    end else if (core_rise && core_in_l10 != 3'd7) begin
      core_in_l10 <= core_in_l10 + 3'd1;
    end
  end

  always @* begin
    assume (!(core_rise && (l25_rise || l10_rise)));
    if (l25_rise && l25_started) begin
      assume (core_in_l25 >= 2'd1);
    end
    if (l10_rise && l10_started) begin
      assume (core_in_l10 >= 3'd3);
    end
    if (core_rise && l25_started) begin
      assume (core_in_l25 <= 2'd1);
    end
    if (core_rise && l10_started) begin
      assume (core_in_l10 <= 3'd3);
    end
  end

endmodule

`else

// Clock gate cell as the proofs see it: the enable is latched while the clock is low
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The line side offers the ingress FIFO no word at the second and later edges of a line reset, nor in
// the first QUIET_EDGES edges after it. Only the first edge of a reset can still see the word taken
// before it, and only when the line ran QUIET_EDGES edges since the reset before. The correlator holds hit low until its pipeline is primed, and the aligner then needs
// 128 bits past the start delimiter before it takes the first word.
module aligner_quiet_proof #(
  parameter int QUIET_EDGES = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] serdes_word,
  input  logic [3:0]  threshold,
  input  logic        enable
);

  logic [31:0]  line_data;
  logic         line_hit;
  logic [4:0]   line_hit_offset;
  logic         word_valid;
  logic [127:0] word_data;
  logic [7:0]   word_index;
  logic         line_delimiter;
  logic         line_burst_end;
  logic [3:0]   edges_out_of_reset;
  logic         reset_seen;

  delimiter_correlator u_correlator (
    .clk       (clk),
    .rst_n     (rst_n),
    .rxd       (serdes_word),
    .threshold (threshold),
    .data_out  (line_data),
    .hit       (line_hit),
    .hit_offset(line_hit_offset)
  );

  block_aligner u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .data_in      (line_data),
    .hit          (line_hit),
    .hit_offset   (line_hit_offset),
    .enable       (enable),
    .threshold    (threshold),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_index   (word_index),
    .evt_delimiter(line_delimiter),
    .evt_burst_end(line_burst_end)
  );

  // count the edges since reset, as the FIFO write side sees them
  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      edges_out_of_reset <= '0;
    end else if (edges_out_of_reset != 4'd15) begin
      edges_out_of_reset <= edges_out_of_reset + 4'd1;
    end
  end

  logic reset_edge_before;

  always_ff @(posedge clk) begin
    reset_edge_before <= !rst_n;
    if (reset_seen && rst_n && edges_out_of_reset < 4'(QUIET_EDGES)) begin
      assert (!word_valid);
    end
    if (!rst_n && reset_edge_before) begin
      assert (!word_valid);
    end
    if (reset_seen && !rst_n && !reset_edge_before && edges_out_of_reset < 4'(QUIET_EDGES)) begin
      assert (!word_valid);
    end
  end

endmodule

// Cells of the clock path as the proofs see them
module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule

module AO22x2_ASAP7_75t_R (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Ingress FIFO of a slice with its line clock, resets, slice control and output register, in the
// functional modes. A mutant copy of the FIFO (MUTANT 28, 103 or 107) shares every input with the
// design. The write side is held to what the aligner does around a reset (aligner_quiet), the clocks to
// their ratio (clock_ratio), and RATE 0 or 1 holds RATE_10G still. The checks cover what the top sees:
// the overflow event and every word that the codeword buffer takes, which is a word on ing_valid while
// line_ready is high and the core is out of reset.
module ingress_path_proof #(
  parameter int MUTANT = 28,
  parameter int QUIET_EDGES = 11,
  parameter bit CLOCK_RATIO = 1'b1,
  parameter int RATE = 2
) (
  input  logic clk_core,
  input  logic clk_l25,
  input  logic clk_l10,
  input  logic rst_core_n,
  input  logic rst_line_n,
  input  logic cfg_rate_10g,
  input  logic wr_valid,
  input  logic wr_data
);

  logic       rate_10g_reg;
  logic       line_clock;
  logic       line_on_25;
  logic       line_on_10;
  logic       core_rst_n;
  logic       line_rst_n;
  logic       line_switching;
  logic       mac_switching;
  logic       line_ready;
  logic       mac_ready;
  logic       line_hold;
  logic [3:0] edges_out_of_reset;
  logic       reset_edge_before;
  logic       write_reset_seen;
  logic       read_reset_seen;

  logic design_ready;
  logic design_overflow;
  logic design_data;
  logic design_empty;
  logic design_flush;
  logic design_valid;
  logic design_word;
  logic design_event;
  logic mutant_ready;
  logic mutant_overflow;
  logic mutant_data;
  logic mutant_empty;
  logic mutant_flush;
  logic mutant_valid;
  logic mutant_word;
  logic mutant_event;

  if (CLOCK_RATIO) begin : g_clock_ratio
    clock_ratio u_clock_ratio (
      .clk_core(clk_core),
      .clk_l25 (clk_l25),
      .clk_l10 (clk_l10)
    );
  end

  // slice clocking and resets as in rxpcs_slice
  always_ff @(posedge clk_core) begin
    rate_10g_reg <= (RATE == 2) ? cfg_rate_10g : 1'(RATE);
  end

  glitch_free_clock_mux u_line_clock_mux (
    .clk_25    (clk_l25),
    .clk_10    (clk_l10),
    .clk_test  (clk_core),
    .select_10g(rate_10g_reg),
    .test_mode (1'b0),
    .rst_n     (rst_line_n),
    .clk_out   (line_clock),
    .on_25     (line_on_25),
    .on_10     (line_on_10)
  );

  reset_synchronizer u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_synchronizer u_line_reset (
    .clk      (line_clock),
    .rst_in_n (rst_line_n & ~line_switching),
    .rst_out_n(line_rst_n)
  );

  slice_control u_control (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rate_10g      (rate_10g_reg),
    .line_on_25    (line_on_25),
    .line_on_10    (line_on_10),
    .line_rst_n    (line_rst_n),
    .mac_on_25     (1'b1),
    .mac_on_10     (1'b0),
    .mac_rst_n     (1'b1),
    .line_switching(line_switching),
    .mac_switching (mac_switching),
    .line_ready    (line_ready),
    .mac_ready     (mac_ready),
    .line_hold     (line_hold)
  );

  // hold the write side quiet after each reset, as aligner_quiet proves
  initial begin
    write_reset_seen = 1'b0;
    read_reset_seen = 1'b0;
  end

  always_ff @(posedge line_clock) begin
    if (!line_rst_n) begin
      write_reset_seen <= 1'b1;
      edges_out_of_reset <= '0;
    end else if (edges_out_of_reset != 4'd15) begin
      edges_out_of_reset <= edges_out_of_reset + 4'd1;
    end
  end

  always_ff @(posedge line_clock) begin
    reset_edge_before <= !line_rst_n;
    if (line_rst_n && edges_out_of_reset < 4'(QUIET_EDGES)) begin
      assume (!wr_valid);
    end
    if (QUIET_EDGES > 0 && !line_rst_n && reset_edge_before) begin
      assume (!wr_valid);
    end
    if (QUIET_EDGES > 0 && !line_rst_n && !reset_edge_before && write_reset_seen
        && edges_out_of_reset < 4'(QUIET_EDGES)) begin
      assume (!wr_valid);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      read_reset_seen <= 1'b1;
    end
  end

  async_fifo #(
    .WIDTH(1),
    .DEPTH(rxpcs_pkg::FIFO_DEPTH)
  ) u_design (
    .test_mode  (1'b0),
    .wr_clk     (line_clock),
    .wr_rst_n   (line_rst_n),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_ready   (design_ready),
    .wr_overflow(design_overflow),
    .rd_clk     (clk_core),
    .rd_rst_n   (core_rst_n),
    .rd_pop     (~design_empty),
    .rd_data    (design_data),
    .rd_empty   (design_empty),
    .rd_flush   (design_flush)
  );

  if (MUTANT == 28) begin : g_pending
    async_fifo_pending #(
      .WIDTH(1),
      .DEPTH(rxpcs_pkg::FIFO_DEPTH)
    ) u_mutant (
      .test_mode  (1'b0),
      .wr_clk     (line_clock),
      .wr_rst_n   (line_rst_n),
      .wr_valid   (wr_valid),
      .wr_data    (wr_data),
      .wr_ready   (mutant_ready),
      .wr_overflow(mutant_overflow),
      .rd_clk     (clk_core),
      .rd_rst_n   (core_rst_n),
      .rd_pop     (~mutant_empty),
      .rd_data    (mutant_data),
      .rd_empty   (mutant_empty),
      .rd_flush   (mutant_flush)
    );
  end else if (MUTANT == 103) begin : g_write_active
    async_fifo_write_active #(
      .WIDTH(1),
      .DEPTH(rxpcs_pkg::FIFO_DEPTH)
    ) u_mutant (
      .test_mode  (1'b0),
      .wr_clk     (line_clock),
      .wr_rst_n   (line_rst_n),
      .wr_valid   (wr_valid),
      .wr_data    (wr_data),
      .wr_ready   (mutant_ready),
      .wr_overflow(mutant_overflow),
      .rd_clk     (clk_core),
      .rd_rst_n   (core_rst_n),
      .rd_pop     (~mutant_empty),
      .rd_data    (mutant_data),
      .rd_empty   (mutant_empty),
      .rd_flush   (mutant_flush)
    );
  end else begin : g_leave
    async_fifo_leave #(
      .WIDTH(1),
      .DEPTH(rxpcs_pkg::FIFO_DEPTH)
    ) u_mutant (
      .test_mode  (1'b0),
      .wr_clk     (line_clock),
      .wr_rst_n   (line_rst_n),
      .wr_valid   (wr_valid),
      .wr_data    (wr_data),
      .wr_ready   (mutant_ready),
      .wr_overflow(mutant_overflow),
      .rd_clk     (clk_core),
      .rd_rst_n   (core_rst_n),
      .rd_pop     (~mutant_empty),
      .rd_data    (mutant_data),
      .rd_empty   (mutant_empty),
      .rd_flush   (mutant_flush)
    );
  end

  // overflow events as the slice brings them to clk_core
  event_synchronizer u_design_overflow_event (
    .src_clk  (line_clock),
    .src_rst_n(line_rst_n),
    .src_event(design_overflow),
    .dst_clk  (clk_core),
    .dst_rst_n(core_rst_n),
    .dst_hold (line_hold),
    .dst_event(design_event)
  );

  event_synchronizer u_mutant_overflow_event (
    .src_clk  (line_clock),
    .src_rst_n(line_rst_n),
    .src_event(mutant_overflow),
    .dst_clk  (clk_core),
    .dst_rst_n(core_rst_n),
    .dst_hold (line_hold),
    .dst_event(mutant_event)
  );

  // output register of the slice, which pops every word at once
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      design_valid <= 1'b0;
      mutant_valid <= 1'b0;
    end else begin
      design_valid <= ~design_empty;
      mutant_valid <= ~mutant_empty;
    end
    if (!design_empty) begin
      design_word <= design_data;
    end
    if (!mutant_empty) begin
      mutant_word <= mutant_data;
    end
  end

  // compare from the first edge of each side in reset on, as at power-up
  always_comb begin
    if (write_reset_seen && read_reset_seen) begin
      assert (design_event == mutant_event);
      assert ((design_valid && line_ready && core_rst_n) == (mutant_valid && line_ready && core_rst_n));
      assert (!(design_valid && line_ready && core_rst_n) || design_word == mutant_word);
    end
  end

endmodule

`endif
