// Idle reinserter
module idle_reinserter
  import rxpcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // egress FIFO head, {first, word}
  input  logic [128:0] fifo_data,
  input  logic         fifo_empty,
  input  logic         fifo_flush,
  output logic         fifo_pop,

  // MAC
  output logic [63:0]  mac_rxd,
  output logic [7:0]   mac_rxc
);

  localparam logic [63:0] IDLE_DATA = {8{XGMII_IDLE}};
  localparam logic [63:0] ERROR_DATA = {8{XGMII_ERROR}};

  // low nibble of a compressed block type, from its high nibble
  function automatic logic [3:0] restored_nibble(input logic [3:0] high);
    logic [3:0] low;
    unique case (high)
      4'h1: low = 4'hE;
      4'h2: low = 4'hD;
      4'h3: low = 4'h3;
      4'h4: low = 4'hB;
      4'h5: low = 4'h5;
      4'h6: low = 4'h6;
      4'h7: low = 4'h8;
      4'h8: low = 4'h7;
      4'h9: low = 4'h9;
      4'hA: low = 4'hA;
      4'hB: low = 4'h4;
      4'hC: low = 4'hC;
      4'hD: low = 4'h2;
      4'hE: low = 4'h1;
      4'hF: low = 4'hF;
      default: low = 4'h0;
    endcase
    return low;
  endfunction

  // one 66b control block to a MAC word, {rxc, rxd}
  function automatic logic [71:0] control_word(input logic [63:0] block);
    logic [63:0] data;
    logic [7:0]  control;
    logic [3:0]  terminate_lane;
    logic        terminate;
    data = ERROR_DATA;
    control = 8'hFF;
    terminate = 1'b1;
    unique case (block[7:0])
      8'h87: terminate_lane = 4'd0;
      8'h99: terminate_lane = 4'd1;
      8'hAA: terminate_lane = 4'd2;
      8'hB4: terminate_lane = 4'd3;
      8'hCC: terminate_lane = 4'd4;
      8'hD2: terminate_lane = 4'd5;
      8'hE1: terminate_lane = 4'd6;
      8'hFF: terminate_lane = 4'd7;
      default: begin
        terminate_lane = 4'd0;
        terminate = 1'b0;
      end
    endcase
    if (block[7:0] == 8'h1E) begin
      for (int lane = 0; lane < 8; lane++) begin
        data[8*lane +: 8] = (block[8+7*lane +: 7] == 7'd0) ? XGMII_IDLE : XGMII_ERROR;
      end
    end else if (block[7:0] == 8'h78) begin
      data = {block[63:8], XGMII_START};
      control = 8'h01;
    end else if (block[7:0] == 8'h4B) begin
      data = {32'h0707_0707, block[31:8], XGMII_SEQUENCE};
      control = 8'hF1;
    end else if (terminate) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane < 7 && 4'(lane) < terminate_lane) begin
          data[8*lane +: 8] = block[8*(lane+1) +: 8];
          control[lane] = 1'b0;
        end else if (4'(lane) == terminate_lane) begin
          data[8*lane +: 8] = XGMII_TERMINATE;
        end else begin
          data[8*lane +: 8] = XGMII_IDLE;
        end
      end
    end
    return {control, data};
  endfunction

  logic         head_first;
  logic [127:0] head_word;
  logic [127:0] head_plain;
  logic [185:0] scrambled;
  logic [57:0]  history;

  logic         take_header;
  logic         take_low;
  logic         take_high;
  logic         take_stray;
  logic         block_free;

  logic [55:0]  header;
  logic [5:0]   blocks_left;
  logic         low_valid;
  logic [127:0] low_plain;

  logic         block_valid;
  logic         block_more;
  logic [1:0]   lane_block;
  logic         block_header;
  logic [255:0] block_plain;

  logic [3:0]   flags;
  logic [2:0]   first_control;
  logic         flags_invalid;
  logic         shifted;
  logic         compressed;
  logic         is_data;
  logic [63:0]  window;
  logic [63:0]  block;
  logic [71:0]  next_word;
  logic [63:0]  word_data;
  logic [7:0]   word_control;

  assign head_first = fifo_data[128];
  assign head_word = fifo_data[127:0];

  // descramble the head word, d[n] = s[n] ^ s[n-39] ^ s[n-58], with the previous 58 bits in history
  assign scrambled = {head_word, history};

  for (genvar bit_index = 0; bit_index < 128; bit_index++) begin : g_descramble
    assign head_plain[bit_index] = scrambled[58+bit_index] ^ scrambled[19+bit_index] ^ scrambled[bit_index];
  end

  // Take the header word, then per block the low word and, once the output stage can start the block,
  // the high word. A block therefore starts only with both of its words at hand.
  assign block_free = ~block_valid | (lane_block == 2'd3);
  assign take_header = ~fifo_empty & head_first;
  assign take_low = ~fifo_empty & ~head_first & ~low_valid & (blocks_left != 6'd0);
  assign take_high = ~fifo_empty & ~head_first & low_valid & block_free;
  assign take_stray = ~fifo_empty & ~head_first & ~low_valid & (blocks_left == 6'd0);
  assign fifo_pop = take_header | take_low | take_high | take_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (take_header) begin
      history <= '0;
    end else if (take_low || take_high) begin
      history <= head_word[127:70];
    end
  end

  // Payload state. A flush of the FIFO loses the rest of the payload, so the reinserter drops it and
  // waits for the next header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header <= '0;
      blocks_left <= '0;
      low_valid <= 1'b0;
    end else if (fifo_flush) begin
      blocks_left <= '0;
      low_valid <= 1'b0;
    end else if (take_header) begin
      header <= head_word[55:0];
      blocks_left <= 6'(BLOCKS);
      low_valid <= 1'b0;
    end else if (take_low) begin
      low_valid <= 1'b1;
    end else if (take_high) begin
      header <= {1'b0, header[55:1]};
      blocks_left <= blocks_left - 6'd1;
      low_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_plain <= '0;
    end else if (take_low) begin
      low_plain <= head_plain;
    end
  end

  // output block, four MAC words in four cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_more <= 1'b0;
      lane_block <= 2'd0;
      block_header <= 1'b0;
      block_plain <= '0;
    end else if (take_high) begin
      block_valid <= 1'b1;
      block_more <= blocks_left != 6'd1;
      lane_block <= 2'd0;
      block_header <= header[0];
      block_plain <= {head_plain, low_plain};
    end else if (block_valid) begin
      block_valid <= lane_block != 2'd3;
      block_more <= block_more & ~fifo_flush;
      lane_block <= lane_block + 2'd1;
    end
  end

`ifndef SYNTHESIS
  // start the checks once a reset has been seen, since the state is random before it
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // check for design-review fault R3
  always_ff @(posedge clk) begin
    if (checks_on && rst_n && block_valid && block_more && lane_block == 2'd3 && !fifo_flush) begin
      assert (take_high)
      else $error("idle_reinserter: idle fill inside a payload");
    end
  end
`endif

  // Transcode: with h = 0 the block starts with four flags, and the first control block carries
  // only the high nibble of its type, so the 66b blocks before it sit 4 bits up and those after it do not.
  assign flags = block_plain[3:0];
  assign flags_invalid = ~block_header & (flags == 4'hF);

  always_comb begin
    first_control = 3'd4;
    for (int k = 3; k >= 0; k--) begin
      if (!flags[k]) begin
        first_control = 3'(k);
      end
    end
  end

  assign shifted = ~block_header & ({1'b0, lane_block} < first_control);
  assign compressed = ~block_header & ({1'b0, lane_block} == first_control);
  assign is_data = block_header | flags[lane_block];

  always_comb begin
    unique case ({lane_block, shifted})
      3'b000: window = block_plain[63:0];
      3'b001: window = block_plain[67:4];
      3'b010: window = block_plain[127:64];
      3'b011: window = block_plain[131:68];
      3'b100: window = block_plain[191:128];
      3'b101: window = block_plain[195:132];
      default: window = block_plain[255:192];
    endcase
  end

  assign block = compressed ? {window[63:4], restored_nibble(window[7:4])} : window;

  // decode to XGMII
  always_comb begin
    if (flags_invalid || (compressed && window[7:4] == 4'h0)) begin
      next_word = {8'hFF, ERROR_DATA};
    end else if (is_data) begin
      next_word = {8'h00, block};
    end else begin
      next_word = control_word(block);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !block_valid) begin
      word_data <= IDLE_DATA;
      word_control <= 8'hFF;
    end else begin
      word_data <= next_word[63:0];
      word_control <= next_word[71:64];
    end
  end

  // Force the idle word while the domain is in reset. The MAC reset also stops the MAC clock at the
  // mux, so the output register alone would hold its last word until the clock runs again.
  assign mac_rxd = rst_n ? word_data : IDLE_DATA;
  assign mac_rxc = rst_n ? word_control : 8'hFF;

endmodule
