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

// Clock ratio of the MAC clocks: clk_core has at least two rising edges inside every clk_m25 period
// (2.56 ns) and at least six inside every clk_m10 period (6.4 ns), and never rises with them.
module mac_clock_ratio (
  input logic clk_core,
  input logic clk_m25,
  input logic clk_m10
);

  logic       core_last;
  logic       m25_last;
  logic       m10_last;
  logic       m25_started;
  logic       m10_started;
  logic [2:0] core_in_m25;
  logic [2:0] core_in_m10;
  logic       core_rise;
  logic       m25_rise;
  logic       m10_rise;

  initial begin
    core_last = 1'b0;
    m25_last = 1'b0;
    m10_last = 1'b0;
    m25_started = 1'b0;
    m10_started = 1'b0;
    core_in_m25 = 3'd0;
    core_in_m10 = 3'd0;
  end

  assign core_rise = clk_core & ~core_last;
  assign m25_rise = clk_m25 & ~m25_last;
  assign m10_rise = clk_m10 & ~m10_last;

  // count core edges since the last edge of each MAC clock, up to 7
  always @($global_clock) begin
    core_last <= clk_core;
    m25_last <= clk_m25;
    m10_last <= clk_m10;
    if (m25_rise) begin
      m25_started <= 1'b1;
      core_in_m25 <= 3'd0;
    end else if (core_rise && core_in_m25 != 3'd7) begin
      core_in_m25 <= core_in_m25 + 3'd1;
    end
    if (m10_rise) begin
      m10_started <= 1'b1;
      core_in_m10 <= 3'd0;
    end else if (core_rise && core_in_m10 != 3'd7) begin
      core_in_m10 <= core_in_m10 + 3'd1;
    end
  end

  always @* begin
    assume (!(core_rise && (m25_rise || m10_rise)));
    if (m25_rise && m25_started) begin
      assume (core_in_m25 >= 3'd2);
    end
    if (m10_rise && m10_started) begin
      assume (core_in_m10 >= 3'd6);
    end
  end

endmodule

// Tighter clock ratio for the line side. Any n consecutive periods of clk_l25 (1.241212 ns) hold
// floor or ceil of 1.241212 n clk_core edges, checked for n up to 5, and any n consecutive periods of
// clk_l10 (3.10303 ns) floor or ceil of 3.10303 n, for n up to 3. The looser clock_ratio lets the line
// clock slow down against clk_core without bound.
module clock_ratio_tight (
  input logic clk_core,
  input logic clk_l25,
  input logic clk_l10
);

  logic       core_last;
  logic       l25_last;
  logic       l10_last;
  logic [2:0] l25_periods;
  logic [1:0] l10_periods;
  logic [2:0] core_in_l25;
  logic [2:0] core_in_l10;
  logic [1:0] l25_history [4];
  logic [2:0] l10_history [2];
  logic       core_rise;
  logic       l25_rise;
  logic       l10_rise;
  logic [3:0] l25_window [5];
  logic [3:0] l10_window [3];

  initial begin
    core_last = 1'b0;
    l25_last = 1'b0;
    l10_last = 1'b0;
    l25_periods = 3'd0;
    l10_periods = 2'd0;
    core_in_l25 = 3'd0;
    core_in_l10 = 3'd0;
    for (int k = 0; k < 4; k++) begin
      l25_history[k] = 2'd0;
    end
    for (int k = 0; k < 2; k++) begin
      l10_history[k] = 3'd0;
    end
  end

  assign core_rise = clk_core & ~core_last;
  assign l25_rise = clk_l25 & ~l25_last;
  assign l10_rise = clk_l10 & ~l10_last;

  // count core edges in each period and keep the last few
  always @($global_clock) begin
    core_last <= clk_core;
    l25_last <= clk_l25;
    l10_last <= clk_l10;
    if (l25_rise) begin
      if (l25_periods != 3'd6) begin
        l25_periods <= l25_periods + 3'd1;
      end
      l25_history[0] <= core_in_l25[1:0];
      for (int k = 1; k < 4; k++) begin
        l25_history[k] <= l25_history[k-1];
      end
      core_in_l25 <= 3'd0;
    end else if (core_rise && core_in_l25 != 3'd7) begin
      core_in_l25 <= core_in_l25 + 3'd1;
    end
    if (l10_rise) begin
      if (l10_periods != 2'd3) begin
        l10_periods <= l10_periods + 2'd1;
      end
      l10_history[0] <= core_in_l10;
      l10_history[1] <= l10_history[0];
      core_in_l10 <= 3'd0;
    end else if (core_rise && core_in_l10 != 3'd7) begin
      core_in_l10 <= core_in_l10 + 3'd1;
    end
  end

  always @* begin
    l25_window[0] = {1'b0, core_in_l25};
    for (int k = 1; k < 5; k++) begin
      l25_window[k] = l25_window[k-1] + {2'b0, l25_history[k-1]};
    end
    l10_window[0] = {1'b0, core_in_l10};
    for (int k = 1; k < 3; k++) begin
      l10_window[k] = l10_window[k-1] + {1'b0, l10_history[k-1]};
    end
  end

  always @* begin
    assume (!(core_rise && (l25_rise || l10_rise)));
    if (l25_rise && l25_periods >= 3'd1) begin
      assume (core_in_l25 >= 3'd1 && core_in_l25 <= 3'd2);
    end
    if (l25_rise && l25_periods >= 3'd2) begin
      assume (l25_window[1] >= 4'd2 && l25_window[1] <= 4'd3);
    end
    if (l25_rise && l25_periods >= 3'd3) begin
      assume (l25_window[2] >= 4'd3 && l25_window[2] <= 4'd4);
    end
    if (l25_rise && l25_periods >= 3'd4) begin
      assume (l25_window[3] >= 4'd4 && l25_window[3] <= 4'd5);
    end
    if (l25_rise && l25_periods >= 3'd5) begin
      assume (l25_window[4] >= 4'd6 && l25_window[4] <= 4'd7);
    end
    if (l10_rise && l10_periods >= 2'd1) begin
      assume (core_in_l10 >= 3'd3 && core_in_l10 <= 3'd4);
    end
    if (l10_rise && l10_periods >= 2'd2) begin
      assume (l10_window[1] >= 4'd6 && l10_window[1] <= 4'd7);
    end
    if (l10_rise && l10_periods >= 2'd3) begin
      assume (l10_window[2] >= 4'd9 && l10_window[2] <= 4'd10);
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

// Egress FIFO of a slice with its MAC clock, resets, slice control, input register and idle
// reinserter, in the functional modes. The mutant copy (MUTANT 98) shares every input with the design.
// Each copy registers egr_valid with its own egr_ready, as the slice does. After a core reset the
// payload buffer is empty and offers no word for QUIET_CYCLES clk_core cycles: a payload needs a
// codeword of 536 line cycles or more to reach the codeword buffer first. The checks cover what
// reaches the top's ports: the MAC word, and egr_ready once the payload buffer can send again.
module egress_path_proof #(
  parameter int QUIET_CYCLES = 256,
  parameter bit CHECK_READY = 1'b1,
  parameter int RATE = 2
) (
  input  logic         clk_core,
  input  logic         clk_m25,
  input  logic         clk_m10,
  input  logic         rst_core_n,
  input  logic         rst_mac_n,
  input  logic         cfg_rate_10g,
  input  logic         egr_valid,
  input  logic         egr_first,
  input  logic [127:0] egr_data
);

  logic       rate_10g_reg;
  logic       mac_clock;
  logic       mac_on_25;
  logic       mac_on_10;
  logic       core_rst_n;
  logic       mac_rst_n;
  logic       line_switching;
  logic       mac_switching;
  logic       line_ready;
  logic       mac_ready;
  logic       line_hold;
  logic [8:0] cycles_out_of_reset;
  logic       write_reset_seen;
  logic       read_reset_seen;
  logic       quiet_over;

  logic         design_ready;
  logic         design_valid_reg;
  logic         design_overflow;
  logic [128:0] design_data;
  logic         design_empty;
  logic         design_flush;
  logic         design_pop;
  logic [63:0]  design_rxd;
  logic [7:0]   design_rxc;
  logic         mutant_ready;
  logic         mutant_valid_reg;
  logic         mutant_overflow;
  logic [128:0] mutant_data;
  logic         mutant_empty;
  logic         mutant_flush;
  logic         mutant_pop;
  logic [63:0]  mutant_rxd;
  logic [7:0]   mutant_rxc;
  logic         first_reg;
  logic [127:0] data_reg;

  mac_clock_ratio u_clock_ratio (
    .clk_core(clk_core),
    .clk_m25 (clk_m25),
    .clk_m10 (clk_m10)
  );

  // slice clocking and resets as in rxpcs_slice
  always_ff @(posedge clk_core) begin
    rate_10g_reg <= (RATE == 2) ? cfg_rate_10g : 1'(RATE);
  end

  glitch_free_clock_mux u_mac_clock_mux (
    .clk_25    (clk_m25),
    .clk_10    (clk_m10),
    .clk_test  (clk_core),
    .select_10g(rate_10g_reg),
    .test_mode (1'b0),
    .rst_n     (rst_mac_n),
    .clk_out   (mac_clock),
    .on_25     (mac_on_25),
    .on_10     (mac_on_10)
  );

  reset_synchronizer u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_synchronizer u_mac_reset (
    .clk      (mac_clock),
    .rst_in_n (rst_mac_n & ~mac_switching),
    .rst_out_n(mac_rst_n)
  );

  slice_control u_control (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rate_10g      (rate_10g_reg),
    .line_on_25    (~rate_10g_reg),
    .line_on_10    (rate_10g_reg),
    .line_rst_n    (1'b1),
    .mac_on_25     (mac_on_25),
    .mac_on_10     (mac_on_10),
    .mac_rst_n     (mac_rst_n),
    .line_switching(line_switching),
    .mac_switching (mac_switching),
    .line_ready    (line_ready),
    .mac_ready     (mac_ready),
    .line_hold     (line_hold)
  );

  // hold the payload buffer quiet after each core reset
  initial begin
    write_reset_seen = 1'b0;
    read_reset_seen = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_reset_seen <= 1'b1;
      cycles_out_of_reset <= '0;
    end else if (cycles_out_of_reset != 9'd511) begin
      cycles_out_of_reset <= cycles_out_of_reset + 9'd1;
    end
  end

  assign quiet_over = write_reset_seen && core_rst_n && cycles_out_of_reset >= 9'(QUIET_CYCLES);

  always_ff @(posedge clk_core) begin
    if (!quiet_over) begin
      assume (!egr_valid);
    end
  end

  always_ff @(posedge mac_clock) begin
    if (!mac_rst_n) begin
      read_reset_seen <= 1'b1;
    end
  end

  // input registers of the slice, each copy with its own ready
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      design_valid_reg <= 1'b0;
      mutant_valid_reg <= 1'b0;
    end else begin
      design_valid_reg <= egr_valid & design_ready;
      mutant_valid_reg <= egr_valid & mutant_ready;
    end
    first_reg <= egr_first;
    data_reg <= egr_data;
  end

  async_fifo #(
    .WIDTH(129),
    .DEPTH(rxpcs_pkg::FIFO_DEPTH)
  ) u_design (
    .test_mode  (1'b0),
    .wr_clk     (clk_core),
    .wr_rst_n   (core_rst_n),
    .wr_valid   (design_valid_reg),
    .wr_data    ({first_reg, data_reg}),
    .wr_ready   (design_ready),
    .wr_overflow(design_overflow),
    .rd_clk     (mac_clock),
    .rd_rst_n   (mac_rst_n),
    .rd_pop     (design_pop),
    .rd_data    (design_data),
    .rd_empty   (design_empty),
    .rd_flush   (design_flush)
  );

  async_fifo_flush_set #(
    .WIDTH(129),
    .DEPTH(rxpcs_pkg::FIFO_DEPTH)
  ) u_mutant (
    .test_mode  (1'b0),
    .wr_clk     (clk_core),
    .wr_rst_n   (core_rst_n),
    .wr_valid   (mutant_valid_reg),
    .wr_data    ({first_reg, data_reg}),
    .wr_ready   (mutant_ready),
    .wr_overflow(mutant_overflow),
    .rd_clk     (mac_clock),
    .rd_rst_n   (mac_rst_n),
    .rd_pop     (mutant_pop),
    .rd_data    (mutant_data),
    .rd_empty   (mutant_empty),
    .rd_flush   (mutant_flush)
  );

  idle_reinserter u_design_reinserter (
    .clk       (mac_clock),
    .rst_n     (mac_rst_n),
    .fifo_data (design_data),
    .fifo_empty(design_empty),
    .fifo_flush(design_flush),
    .fifo_pop  (design_pop),
    .mac_rxd   (design_rxd),
    .mac_rxc   (design_rxc)
  );

  idle_reinserter u_mutant_reinserter (
    .clk       (mac_clock),
    .rst_n     (mac_rst_n),
    .fifo_data (mutant_data),
    .fifo_empty(mutant_empty),
    .fifo_flush(mutant_flush),
    .fifo_pop  (mutant_pop),
    .mac_rxd   (mutant_rxd),
    .mac_rxc   (mutant_rxc)
  );

  // compare from the first edge of each side in reset on, as at power-up
  always_comb begin
    if (write_reset_seen && read_reset_seen) begin
      assert (design_rxd == mutant_rxd);
      assert (design_rxc == mutant_rxc);
      if (CHECK_READY && quiet_over) begin
        assert (design_ready == mutant_ready);
      end
    end
  end

endmodule

// The egress FIFO alone, with a one-bit word and a pop shared by both copies, in the harness of
// egress_path_proof. Both copies show the reinserter the same head and empty flag at every MAC
// edge, and a flush that only one of them raises comes while no word has been popped since the last
// flush of both. The reinserter's flush clears only blocks_left and low_valid, which a flush of both
// has cleared and only a pop sets again, so such a flush changes no MAC word.
module egress_fifo_proof #(
  parameter int QUIET_CYCLES = 256,
  parameter bit CHECK_READY = 1'b1,
  parameter int RATE = 2
) (
  input  logic clk_core,
  input  logic clk_m25,
  input  logic clk_m10,
  input  logic rst_core_n,
  input  logic rst_mac_n,
  input  logic cfg_rate_10g,
  input  logic egr_valid,
  input  logic egr_word,
  input  logic pop
);

  logic       rate_10g_reg;
  logic       mac_clock;
  logic       mac_on_25;
  logic       mac_on_10;
  logic       core_rst_n;
  logic       mac_rst_n;
  logic       line_switching;
  logic       mac_switching;
  logic       line_ready;
  logic       mac_ready;
  logic       line_hold;
  logic [8:0] cycles_out_of_reset;
  logic       write_reset_seen;
  logic       read_reset_seen;
  logic       quiet_over;
  logic       popped_since_flush;

  logic design_ready;
  logic design_valid_reg;
  logic design_overflow;
  logic design_data;
  logic design_empty;
  logic design_flush;
  logic mutant_ready;
  logic mutant_valid_reg;
  logic mutant_overflow;
  logic mutant_data;
  logic mutant_empty;
  logic mutant_flush;
  logic word_reg;

  mac_clock_ratio u_clock_ratio (
    .clk_core(clk_core),
    .clk_m25 (clk_m25),
    .clk_m10 (clk_m10)
  );

  // slice clocking and resets as in rxpcs_slice
  always_ff @(posedge clk_core) begin
    rate_10g_reg <= (RATE == 2) ? cfg_rate_10g : 1'(RATE);
  end

  glitch_free_clock_mux u_mac_clock_mux (
    .clk_25    (clk_m25),
    .clk_10    (clk_m10),
    .clk_test  (clk_core),
    .select_10g(rate_10g_reg),
    .test_mode (1'b0),
    .rst_n     (rst_mac_n),
    .clk_out   (mac_clock),
    .on_25     (mac_on_25),
    .on_10     (mac_on_10)
  );

  reset_synchronizer u_core_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  reset_synchronizer u_mac_reset (
    .clk      (mac_clock),
    .rst_in_n (rst_mac_n & ~mac_switching),
    .rst_out_n(mac_rst_n)
  );

  slice_control u_control (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rate_10g      (rate_10g_reg),
    .line_on_25    (~rate_10g_reg),
    .line_on_10    (rate_10g_reg),
    .line_rst_n    (1'b1),
    .mac_on_25     (mac_on_25),
    .mac_on_10     (mac_on_10),
    .mac_rst_n     (mac_rst_n),
    .line_switching(line_switching),
    .mac_switching (mac_switching),
    .line_ready    (line_ready),
    .mac_ready     (mac_ready),
    .line_hold     (line_hold)
  );

  // hold the payload buffer quiet after each core reset
  initial begin
    write_reset_seen = 1'b0;
    read_reset_seen = 1'b0;
    popped_since_flush = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      write_reset_seen <= 1'b1;
      cycles_out_of_reset <= '0;
    end else if (cycles_out_of_reset != 9'd511) begin
      cycles_out_of_reset <= cycles_out_of_reset + 9'd1;
    end
  end

  assign quiet_over = write_reset_seen && core_rst_n && cycles_out_of_reset >= 9'(QUIET_CYCLES);

  always_ff @(posedge clk_core) begin
    if (!quiet_over) begin
      assume (!egr_valid);
    end
  end

  // track pops since the last flush of both copies, as the reinserter sees them
  always_ff @(posedge mac_clock) begin
    if (!mac_rst_n) begin
      read_reset_seen <= 1'b1;
      popped_since_flush <= 1'b0;
    end else if (design_flush && mutant_flush) begin
      popped_since_flush <= 1'b0;
    end else if (pop && !design_empty) begin
      popped_since_flush <= 1'b1;
    end
  end

  // input registers of the slice, each copy with its own ready
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      design_valid_reg <= 1'b0;
      mutant_valid_reg <= 1'b0;
    end else begin
      design_valid_reg <= egr_valid & design_ready;
      mutant_valid_reg <= egr_valid & mutant_ready;
    end
    word_reg <= egr_word;
  end

  async_fifo #(
    .WIDTH(1),
    .DEPTH(rxpcs_pkg::FIFO_DEPTH)
  ) u_design (
    .test_mode  (1'b0),
    .wr_clk     (clk_core),
    .wr_rst_n   (core_rst_n),
    .wr_valid   (design_valid_reg),
    .wr_data    (word_reg),
    .wr_ready   (design_ready),
    .wr_overflow(design_overflow),
    .rd_clk     (mac_clock),
    .rd_rst_n   (mac_rst_n),
    .rd_pop     (pop),
    .rd_data    (design_data),
    .rd_empty   (design_empty),
    .rd_flush   (design_flush)
  );

  async_fifo_flush_set #(
    .WIDTH(1),
    .DEPTH(rxpcs_pkg::FIFO_DEPTH)
  ) u_mutant (
    .test_mode  (1'b0),
    .wr_clk     (clk_core),
    .wr_rst_n   (core_rst_n),
    .wr_valid   (mutant_valid_reg),
    .wr_data    (word_reg),
    .wr_ready   (mutant_ready),
    .wr_overflow(mutant_overflow),
    .rd_clk     (mac_clock),
    .rd_rst_n   (mac_rst_n),
    .rd_pop     (pop),
    .rd_data    (mutant_data),
    .rd_empty   (mutant_empty),
    .rd_flush   (mutant_flush)
  );

  // compare what the reinserter sees, from the first edge of each side in reset on
  always_comb begin
    if (write_reset_seen && read_reset_seen && mac_rst_n) begin
      assert (design_empty == mutant_empty);
      assert (design_empty || design_data == mutant_data);
      assert (design_flush == mutant_flush || !popped_since_flush);
      if (CHECK_READY && quiet_over) begin
        assert (design_ready == mutant_ready);
      end
    end
  end

endmodule

// Ingress FIFO of a slice behind its line clock mux, resets and slice control, in the functional
// modes. The copy async_fifo_watch asserts that no write and no flush decision of write_release meets
// a write_pending that mutant 28 has already dropped, the only states in which the two differ. The
// write side is held to aligner_quiet, and the clocks to clock_ratio_tight.
module ingress_forget_proof #(
  parameter int QUIET_EDGES = 11,
  parameter bit FREE_RESET = 1'b0,
  parameter int RATE = 2
) (
  input  logic clk_core,
  input  logic clk_l25,
  input  logic clk_l10,
  input  logic rst_core_n,
  input  logic rst_line_n,
  input  logic cfg_rate_10g,
  input  logic free_rst_n,
  input  logic wr_valid,
  input  logic wr_data
);

  logic       rate_10g_reg;
  logic       write_rst_n;
  logic [3:0] edges_out_of_reset;
  logic       reset_edge_before;
  logic       write_reset_seen;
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
  logic       ready;
  logic       overflow;
  logic       data;
  logic       empty;
  logic       flush;

  clock_ratio_tight u_clock_ratio (
    .clk_core(clk_core),
    .clk_l25 (clk_l25),
    .clk_l10 (clk_l10)
  );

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

  // the control takes the write-side reset from a free input in every line cycle
  assign write_rst_n = FREE_RESET ? free_rst_n : line_rst_n;

  // hold the write side quiet after each reset, as aligner_quiet proves
  initial begin
    write_reset_seen = 1'b0;
  end

  always_ff @(posedge line_clock) begin
    if (!write_rst_n) begin
      write_reset_seen <= 1'b1;
      edges_out_of_reset <= '0;
    end else if (edges_out_of_reset != 4'd15) begin
      edges_out_of_reset <= edges_out_of_reset + 4'd1;
    end
  end

  always_ff @(posedge line_clock) begin
    reset_edge_before <= !write_rst_n;
    if (!write_reset_seen || (write_rst_n && edges_out_of_reset < 4'(QUIET_EDGES))) begin
      assume (!wr_valid);
    end
    if (!write_rst_n && reset_edge_before) begin
      assume (!wr_valid);
    end
  end

  async_fifo_watch #(
    .WIDTH(1),
    .DEPTH(rxpcs_pkg::FIFO_DEPTH)
  ) u_fifo (
    .test_mode  (1'b0),
    .wr_clk     (line_clock),
    .wr_rst_n   (write_rst_n),
    .wr_valid   (wr_valid),
    .wr_data    (wr_data),
    .wr_ready   (ready),
    .wr_overflow(overflow),
    .rd_clk     (clk_core),
    .rd_rst_n   (core_rst_n),
    .rd_pop     (~empty),
    .rd_data    (data),
    .rd_empty   (empty),
    .rd_flush   (flush)
  );

endmodule

`endif
