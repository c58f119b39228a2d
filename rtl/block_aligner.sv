// Block aligner
module block_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  data_in,
  input  logic         hit,
  input  logic [4:0]   hit_offset,
  input  logic         enable,
  input  logic [3:0]   threshold,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [7:0]   word_index,
  output logic         evt_delimiter,
  output logic         evt_burst_end
);

  localparam int BLOCKS = rxpcs_pkg::BLOCKS;
  localparam logic [7:0] FIRST_WORD = 8'(rxpcs_pkg::FIRST_LINE_WORD);
  localparam logic [7:0] LAST_WORD = 8'(rxpcs_pkg::LAST_LINE_WORD);
  localparam logic [7:0] LAST_BLOCK_WORD = 8'(rxpcs_pkg::FIRST_LINE_WORD + 2 * BLOCKS - 1);
  localparam logic [7:0] FIRST_PARITY_WORD = LAST_BLOCK_WORD + 8'd1;
  localparam logic [7:0] END_CHECK = LAST_WORD + 8'd1;

  // count the ones of a 16-bit group
  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  logic [159:0] buffer;
  logic [7:0]   head;
  logic [128:0] extract;
  logic [55:0]  headers;

  logic         in_burst;
  logic [7:0]   unit;
  logic         unit_low_half;
  logic         unit_full_word;
  logic         unit_crc;
  logic         unit_end;
  logic [7:0]   next_unit;
  logic         next_low_half;
  logic         next_full_word;
  logic         next_crc;
  logic         next_end;

  logic         take_low_half;
  logic         take_full_word;
  logic         take_crc;
  logic         take_word;
  logic         check_end;
  logic         advance;

  logic [4:0]   end_count [4];
  logic [6:0]   end_total;
  logic [1:0]   end_checking;
  logic         burst_stop;

  logic         hit_after_end;
  logic         hit_accepted;
  logic         pending_valid;
  logic [4:0]   pending_offset;
  logic         begin_from_pending;
  logic         begin_from_hit;
  logic         begin_burst;
  logic [7:0]   start_head;

  // line buffer, oldest bit at 0
  always_ff @(posedge clk) begin
    buffer <= {data_in, buffer[159:32]};
  end

  // The head is 160 minus the fill level, so it drives the shifter without arithmetic. Bit 7 is left out
  // because no unit is taken with the head at 128 or above.
  assign extract = 129'(buffer >> head[6:0]);

  // take the current unit once its bits are buffered
  assign take_low_half = in_burst & unit_low_half & (head <= 8'd31);
  assign take_full_word = in_burst & unit_full_word & (head <= 8'd32);
  assign check_end = in_burst & unit_end & (head <= 8'd96);

  // Take the CRC only with 72 bits buffered, so that word 0 never follows word 113 in the next cycle.
  assign take_crc = in_burst & unit_crc & (head <= 8'd88);

  assign take_word = take_low_half | take_full_word | take_crc;
  assign advance = take_word | check_end;

  // next unit in line order
  always_comb begin
    next_unit = unit + 8'd1;
    next_low_half = 1'b0;
    next_full_word = 1'b0;
    next_crc = 1'b0;
    next_end = 1'b0;
    if (unit_end) begin
      next_unit = FIRST_WORD;
      next_low_half = 1'b1;
    end else if (unit_low_half) begin
      next_full_word = 1'b1;
    end else if (unit_crc) begin
      next_full_word = 1'b1;
    end else if (unit == LAST_BLOCK_WORD) begin
      next_unit = 8'd0;
      next_crc = 1'b1;
    end else if (unit == LAST_WORD) begin
      next_unit = END_CHECK;
      next_end = 1'b1;
    end else if (unit == 8'd1) begin
      next_unit = FIRST_PARITY_WORD;
      next_full_word = 1'b1;
    end else if (unit < LAST_BLOCK_WORD) begin
      next_low_half = 1'b1;
    end else begin
      next_full_word = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_burst) begin
      unit <= FIRST_WORD;
      unit_low_half <= 1'b1;
      unit_full_word <= 1'b0;
      unit_crc <= 1'b0;
      unit_end <= 1'b0;
    end else if (advance) begin
      unit <= next_unit;
      unit_low_half <= next_low_half;
      unit_full_word <= next_full_word;
      unit_crc <= next_crc;
      unit_end <= next_end;
    end
  end

  // head recurrence: every cycle brings 32 bits, a take removes its size
  always_ff @(posedge clk) begin
    if (begin_burst) begin
      head <= start_head;
    end else if (take_low_half) begin
      head <= head + 8'd97;
    end else if (take_full_word) begin
      head <= head + 8'd96;
    end else if (take_crc) begin
      head <= head + 8'd8;
    end else begin
      head <= head - 8'd32;
    end
  end

  // header bits, h[0] shifts down to bit 0
  always_ff @(posedge clk) begin
    if (take_low_half) begin
      headers <= {extract[0], headers[55:1]};
    end
  end

  // output word
  always_ff @(posedge clk) begin
    if (unit_crc) begin
      word_data <= {32'd0, extract[39:0], headers};
    end else if (unit_low_half) begin
      word_data <= extract[128:1];
    end else begin
      word_data <= extract[127:0];
    end
    word_index <= unit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take_word & ~burst_stop;
    end
  end

  // End delimiter check. The 64 bits after a codeword go to word_data[63:0] without word_valid and are
  // counted in the next two cycles, while the aligner goes on with the next codeword. A match in the cycle
  // that takes the first word of that codeword withdraws the word.
  for (genvar part = 0; part < 4; part++) begin : g_end_part
    always_ff @(posedge clk) begin
      end_count[part] <= ones16(word_data[16*part +: 16] ^ rxpcs_pkg::END_DELIMITER[16*part +: 16]);
    end
  end

  assign end_total = 7'(end_count[0]) + 7'(end_count[1]) + 7'(end_count[2]) + 7'(end_count[3]);
  assign burst_stop = end_checking[1] & (end_total <= 7'(threshold));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_checking <= 2'b00;
    end else begin
      end_checking <= {end_checking[0], check_end};
    end
  end

  // A start delimiter after the end delimiter can hit while the check is pending. A hit one cycle after the
  // check counts only if its delimiter starts after the end delimiter, and it waits for the result.
  assign hit_after_end = 8'(hit_offset) + 8'd32 >= head;
  assign hit_accepted = hit & enable & (~in_burst | end_checking[1] | (end_checking[0] & hit_after_end));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= end_checking[0] & hit_accepted;
    end
  end

  always_ff @(posedge clk) begin
    pending_offset <= hit_offset;
  end

  // burst start
  assign begin_from_pending = pending_valid & burst_stop;
  assign begin_from_hit = hit_accepted & ~pending_valid & (~in_burst | burst_stop);
  assign begin_burst = begin_from_pending | begin_from_hit;
  assign start_head = begin_from_pending ? 8'd96 + 8'(pending_offset) : 8'd128 + 8'(hit_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
    end else begin
      in_burst <= begin_burst | (in_burst & ~burst_stop);
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_delimiter <= 1'b0;
      evt_burst_end <= 1'b0;
    end else begin
      evt_delimiter <= begin_burst;
      evt_burst_end <= burst_stop;
    end
  end

endmodule
