// Return path
module return_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,

  // decoder port
  input  logic [255:0] dec_rx_data,
  input  logic [2:0]   dec_rx_chan,
  input  logic         dec_rx_sof,
  input  logic         dec_rx_eof,
  input  logic         dec_rx_valid,
  output logic         dec_rx_ready,

  // dispatcher
  input  logic [7:0]   flushing,
  input  logic [7:0]   in_flight_empty,
  output logic [7:0]   returned,

  // payload buffers
  output logic [7:0]   row_write,
  output logic [5:0]   row_index,
  output logic [255:0] row_data,
  output logic [7:0]   payload_release,

  // events
  output logic [7:0]   evt_crc_error,
  output logic [7:0]   evt_ret_dropped,
  output logic [7:0]   evt_ret_malformed
);

  localparam logic [39:0] POLY = rxpcs_pkg::CRC_POLY;
  localparam int LINE_BITS = rxpcs_pkg::BLOCK_BITS;
  localparam logic [6:0] LAST_ROW = 7'(rxpcs_pkg::PAYLOAD_ROWS - 1);
  localparam logic [6:0] LAST_BEAT = 7'(rxpcs_pkg::CODEWORD_BEATS - 1);

  // Shift one line bit into the CRC register
  function automatic logic [39:0] crc_shift(input logic [39:0] state, input logic line_bit);
    logic feedback;
    feedback = line_bit ^ state[39];
    return {state[38:0], 1'b0} ^ (feedback ? POLY : 40'd0);
  endfunction

  // Effect of each of the 257 line bits of a block on a cleared register
  function automatic logic [39:0][LINE_BITS-1:0] data_masks();
    logic [39:0] effect;
    effect = POLY;
    for (int position = LINE_BITS - 1; position >= 0; position--) begin
      for (int j = 0; j < 40; j++) begin
        data_masks[j][position] = effect[j];
      end
      effect = crc_shift(effect, 1'b0);
    end
  endfunction

  // Effect of the register's own bits over 257 zero line bits
  function automatic logic [39:0][39:0] state_masks();
    logic [39:0] effect;
    for (int m = 0; m < 40; m++) begin
      effect = 40'd1 << m;
      for (int step = 0; step < LINE_BITS; step++) begin
        effect = crc_shift(effect, 1'b0);
      end
      for (int j = 0; j < 40; j++) begin
        state_masks[j][m] = effect[j];
      end
    end
  endfunction

  localparam logic [39:0][LINE_BITS-1:0] DATA_MASKS = data_masks();
  localparam logic [39:0][39:0] STATE_MASKS = state_masks();

  // Registers at the pins
  logic         ready;
  logic         pin_valid;
  logic [255:0] pin_data;
  logic [2:0]   pin_chan;
  logic         pin_sof;
  logic         pin_eof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      ready <= 1'b1;
      pin_valid <= dec_rx_valid && dec_rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= dec_rx_data;
    pin_chan <= dec_rx_chan;
    pin_sof <= dec_rx_sof;
    pin_eof <= dec_rx_eof;
  end

  assign dec_rx_ready = ready && port_rst_n;

  // Beat number, channel and drop decision of the codeword, with the flags of
  // the next beat kept in registers. A codeword stays open from its sof to its
  // eof or beat 66, and a beat without sof while none is open is stray.
  logic [6:0] next_beat;
  logic       next_open;
  logic       next_payload;
  logic       next_first;
  logic       next_last;
  logic       next_final;
  logic [2:0] codeword_channel;
  logic       codeword_dropped;
  logic [6:0] beat;
  logic [2:0] channel;
  logic [7:0] refused;
  logic       dropped;
  logic       unexpected;
  logic       open_after;
  logic       payload_beat;
  logic       crc_beat;

  assign beat = pin_sof ? 7'd0 : next_beat;
  assign channel = pin_sof ? pin_chan : codeword_channel;
  assign refused = flushing | in_flight_empty;
  assign dropped = pin_sof ? refused[pin_chan] : codeword_dropped;
  assign unexpected = in_flight_empty[pin_chan] && !flushing[pin_chan];
  assign open_after = pin_sof ? !pin_eof : next_open && !pin_eof && !next_final;
  assign payload_beat = pin_valid && (pin_sof || next_payload);
  assign crc_beat = pin_valid && !pin_sof && next_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_beat <= 7'd0;
      next_open <= 1'b0;
      next_payload <= 1'b0;
      next_first <= 1'b0;
      next_last <= 1'b0;
      next_final <= 1'b0;
      codeword_channel <= 3'd0;
      codeword_dropped <= 1'b1;
    end else if (pin_valid) begin
      next_beat <= beat + 7'd1;
      next_open <= open_after;
      next_payload <= open_after && beat < LAST_ROW;
      next_first <= beat == 7'd0;
      next_last <= beat == LAST_ROW - 7'd1;
      next_final <= beat == LAST_BEAT - 7'd1;
      codeword_channel <= channel;
      codeword_dropped <= dropped;
    end
  end

  // Framing errors, one count per codeword or stray run. A codeword that is
  // wrong from its sof (nothing in flight, or eof on beat 0) is counted in the
  // next cycle, since a sof can also close the codeword before it.
  logic stray;
  logic cut;
  logic bad_end;
  logic counted;
  logic count_pending;
  logic malformed_open;
  logic malformed_stray;

  assign stray = pin_valid && !pin_sof && !next_open;
  assign cut = pin_valid && pin_sof && next_open;
  assign bad_end = pin_valid && !pin_sof && next_open && pin_eof != next_final;
  assign malformed_open = (cut || bad_end) && !counted;
  assign malformed_stray = stray && !counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
      count_pending <= 1'b0;
      evt_ret_malformed <= 8'd0;
    end else begin
      if (pin_valid) begin
        counted <= pin_sof ? unexpected || pin_eof : counted || stray || bad_end;
      end
      count_pending <= pin_valid && pin_sof && (unexpected || pin_eof);
      if (count_pending || malformed_open) begin
        evt_ret_malformed <= 8'(1) << codeword_channel;
      end else if (malformed_stray) begin
        evt_ret_malformed <= 8'(1) << pin_chan;
      end else begin
        evt_ret_malformed <= 8'd0;
      end
    end
  end

  assign returned = (pin_valid && pin_sof) ? 8'(1) << pin_chan : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= 8'd0;
    end else begin
      row_write <= (payload_beat && !dropped) ? 8'(1) << channel : 8'd0;
    end
  end

  // Rows to the payload buffer, row 0 with the header word alone
  always_ff @(posedge clk) begin
    row_index <= beat[5:0];
    row_data[127:0] <= pin_data[127:0];
    row_data[255:128] <= pin_sof ? 128'd0 : pin_data[255:128];
  end

  // Header bits from beat 0, and the CRC field a cycle later from the row
  // register. A sof right after beat 56 then leaves the field in place for the
  // check of the codeword before it.
  logic [55:0] header;
  logic [39:0] crc_expected;
  logic        first_row;

  always_ff @(posedge clk) begin
    if (pin_valid && pin_sof) begin
      header <= pin_data[55:0];
    end else if (crc_beat) begin
      header <= header >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_row <= 1'b0;
    end else begin
      first_row <= pin_valid && pin_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (first_row) begin
      crc_expected <= row_data[95:56];
    end
  end

  // Effect of the beat's line bits, in two halves
  logic [LINE_BITS-1:0] line_bits;
  logic [39:0]          effect_low;
  logic [39:0]          effect_high;

  assign line_bits = {pin_data, header[0]};

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      effect_low[j] = ^(line_bits[128:0] & DATA_MASKS[j][128:0]);
      effect_high[j] = ^(line_bits[LINE_BITS-1:129] & DATA_MASKS[j][LINE_BITS-1:129]);
    end
  end

  logic        sum_valid;
  logic        sum_first;
  logic        sum_last;
  logic [2:0]  sum_channel;
  logic        sum_dropped;
  logic [39:0] sum_low;
  logic [39:0] sum_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= crc_beat;
    end
  end

  // An eof on a payload beat ends the codeword before its check, so the
  // check of beat 56 is dropped with it.
  always_ff @(posedge clk) begin
    sum_first <= next_first;
    sum_last <= next_last;
    sum_channel <= channel;
    sum_dropped <= dropped || pin_eof;
    sum_low <= effect_low;
    sum_high <= effect_high;
  end

  // CRC register, one block per beat
  logic [39:0] crc;
  logic [39:0] crc_advanced;
  logic        check_valid;
  logic [2:0]  check_channel;
  logic        check_dropped;

  always_comb begin
    for (int j = 0; j < 40; j++) begin
      crc_advanced[j] = ^(crc & STATE_MASKS[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      crc <= (sum_first ? 40'd0 : crc_advanced) ^ sum_low ^ sum_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    check_channel <= sum_channel;
    check_dropped <= sum_dropped;
  end

  // Release the payload, or count why not
  logic       check_kept;
  logic       check_flushed;
  logic [7:0] check_select;
  logic [7:0] sof_select;

  assign check_kept = check_valid && !check_dropped;
  assign check_flushed = flushing[check_channel];
  assign check_select = 8'(1) << check_channel;
  assign sof_select = 8'(1) << pin_chan;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_release <= 8'd0;
      evt_crc_error <= 8'd0;
      evt_ret_dropped <= 8'd0;
    end else begin
      payload_release <= (check_kept && !check_flushed && crc == crc_expected) ? check_select : 8'd0;
      evt_crc_error <= (check_kept && !check_flushed && crc != crc_expected) ? check_select : 8'd0;
      evt_ret_dropped <= ((pin_valid && pin_sof && flushing[pin_chan]) ? sof_select : 8'd0)
                       | ((check_kept && check_flushed) ? check_select : 8'd0);
    end
  end

endmodule
