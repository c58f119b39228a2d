// Decoder dispatcher
module decoder_dispatcher (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,

  // channel state
  input  logic [7:0]        rate_10g,
  input  logic [7:0]        mac_ready,
  input  logic [7:0]        returned,
  output logic [7:0]        flushing,
  output logic [7:0]        in_flight_empty,
  output logic [7:0]        payload_clear,
  output logic [7:0]        in_flight_total,

  // codeword buffers
  input  logic [7:0]        codeword_ready,
  input  logic [7:0]        read_issued,
  input  logic [7:0]        read_done,
  output logic [7:0]        read_start,
  output logic              read_allowed,
  input  logic [7:0]        beat_valid,
  input  logic [7:0]        beat_sof,
  input  logic [7:0]        beat_eof,
  input  logic [7:0][255:0] beat_data,

  // decoder port
  output logic [255:0]      dec_tx_data,
  output logic [2:0]        dec_tx_chan,
  output logic              dec_tx_sof,
  output logic              dec_tx_eof,
  output logic              dec_tx_valid,
  input  logic              dec_tx_ready
);

  localparam int CHANNELS = rxpcs_pkg::CHANNELS;
  localparam logic [10:0] DRAIN_25G = 11'(rxpcs_pkg::DRAIN_CYCLES_25G);
  localparam logic [10:0] DRAIN_10G = 11'(rxpcs_pkg::DRAIN_CYCLES_10G);
  localparam logic [3:0] MAX_IN_FLIGHT = 4'(rxpcs_pkg::MAX_IN_FLIGHT);

  // The room count sees a read two cycles late and a departure one cycle late,
  // so a stream at full rate keeps seven beats reserved. The eighth entry lets
  // the stream go on without a pause.
  localparam int STAGE_DEPTH = 8;
  localparam int BUFFER_DEPTH = STAGE_DEPTH - 1;
  localparam logic [2:0] BUFFER_LAST = 3'(BUFFER_DEPTH - 1);
  localparam int ENTRY_WIDTH = 256 + 3 + 2;

  // Registers at the pins
  logic tx_ready;
  logic tx_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ready <= 1'b0;
      tx_sent <= 1'b0;
    end else begin
      tx_ready <= dec_tx_ready;
      tx_sent <= dec_tx_valid && dec_tx_ready;
    end
  end

  // Pick the next eligible channel after the last grant
  function automatic logic [2:0] next_channel(input logic [7:0] eligible, input logic [2:0] last);
    logic [2:0] candidate;
    next_channel = last;
    for (int step = CHANNELS; step >= 1; step--) begin
      candidate = last + 3'(step);
      if (eligible[candidate]) begin
        next_channel = candidate;
      end
    end
  endfunction

  logic [7:0][10:0] shadow;
  logic [7:0]       shadow_zero;
  logic [7:0][3:0]  in_flight;
  logic [7:0]       mac_ready_last;
  logic [7:0]       eligible;
  logic             busy;
  logic [2:0]       last_grant;
  logic             grant;
  logic [2:0]       grant_channel;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_eligible
    assign eligible[c] = codeword_ready[c] && shadow_zero[c] && mac_ready[c]
                         && !flushing[c] && in_flight[c] < MAX_IN_FLIGHT;
  end

  assign grant = !busy && eligible != 8'd0;
  assign grant_channel = next_channel(eligible, last_grant);

  // Grant one codeword at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      last_grant <= 3'(CHANNELS - 1);
      read_start <= 8'd0;
    end else begin
      read_start <= grant ? 8'(1) << grant_channel : 8'd0;
      if (grant) begin
        busy <= 1'b1;
        last_grant <= grant_channel;
      end else if (read_done != 8'd0) begin
        busy <= 1'b0;
      end
    end
  end

  // Shadow, in-flight count and flush state of each channel. They take a grant
  // one cycle late, from read_start, which is safe because no other grant
  // can follow while the codeword is read. returned comes from the return
  // path's pin registers without a register of its own, so that
  // in_flight_empty covers every dec_rx_sof up to the cycle before.
  logic [7:0] returned_counted;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       granted_here;
    logic       mac_ready_fell;
    logic [3:0] in_flight_next;

    assign granted_here = read_start[c];
    assign returned_counted[c] = returned[c] && in_flight[c] != 4'd0;
    assign mac_ready_fell = mac_ready_last[c] && !mac_ready[c];
    assign in_flight_next = in_flight[c] + {3'd0, granted_here} - {3'd0, returned_counted[c]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow[c] <= 11'd0;
        shadow_zero[c] <= 1'b1;
        in_flight[c] <= 4'd0;
        in_flight_empty[c] <= 1'b1;
        mac_ready_last[c] <= 1'b0;
        flushing[c] <= 1'b0;
        payload_clear[c] <= 1'b0;
      end else begin
        if (granted_here) begin
          shadow[c] <= rate_10g[c] ? DRAIN_10G : DRAIN_25G;
          shadow_zero[c] <= 1'b0;
        end else if (tx_ready && !shadow_zero[c]) begin
          shadow[c] <= shadow[c] - 11'd1;
          shadow_zero[c] <= shadow[c] == 11'd1;
        end

        in_flight[c] <= in_flight_next;
        in_flight_empty[c] <= in_flight_next == 4'd0;

        mac_ready_last[c] <= mac_ready[c];
        payload_clear[c] <= mac_ready_fell;
        if (mac_ready_fell) begin
          flushing[c] <= 1'b1;
        end else if (mac_ready[c] && in_flight[c] == 4'd0) begin
          flushing[c] <= 1'b0;
        end
      end
    end
  end

  // Total for the IN_FLIGHT register, a cycle behind the channel counts
  logic total_up;
  logic total_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_up <= 1'b0;
      total_down <= 1'b0;
      in_flight_total <= 8'd0;
    end else begin
      total_up <= read_start != 8'd0;
      total_down <= returned_counted != 8'd0;
      in_flight_total <= in_flight_total + {7'd0, total_up} - {7'd0, total_down};
    end
  end

  // Room in the output stage
  logic [3:0] reserved;
  logic       issued;
  logic [3:0] pending;

  assign issued = read_issued != 8'd0;
  assign pending = reserved + {3'd0, issued} + {3'd0, read_allowed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      read_allowed <= 1'b0;
    end else begin
      reserved <= reserved + {3'd0, issued} - {3'd0, tx_sent};
      read_allowed <= pending <= 4'(STAGE_DEPTH - 1);
    end
  end

  // Half-field merge, channels 0 to 3 and 4 to 7
  logic [1:0]       merge_valid;
  logic [1:0]       merge_sof;
  logic [1:0]       merge_eof;
  logic [1:0][1:0]  merge_chan;
  logic [1:0][255:0] merge_data;

  for (genvar h = 0; h < 2; h++) begin : g_merge
    logic [3:0]       valid;
    logic [255:0]     data;

    assign valid = beat_valid[4*h +: 4];

    always_comb begin
      data = '0;
      for (int c = 0; c < 4; c++) begin
        data = data | (beat_data[4*h + c] & {256{valid[c]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_valid[h] <= 1'b0;
        merge_sof[h] <= 1'b0;
        merge_eof[h] <= 1'b0;
      end else begin
        merge_valid[h] <= valid != 4'd0;
        merge_sof[h] <= (beat_sof[4*h +: 4] & valid) != 4'd0;
        merge_eof[h] <= (beat_eof[4*h +: 4] & valid) != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      merge_chan[h] <= {valid[3] || valid[2], valid[3] || valid[1]};
      merge_data[h] <= data;
    end
  end

  // Output stage: output register and a buffer behind it
  logic                   stage_valid;
  logic [ENTRY_WIDTH-1:0] stage_entry;
  logic [ENTRY_WIDTH-1:0] out_entry;
  logic                   out_valid;
  logic [ENTRY_WIDTH-1:0] buffer [BUFFER_DEPTH];
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             count;
  logic                   out_load;
  logic                   from_buffer;

  assign stage_valid = merge_valid != 2'd0;
  assign stage_entry = {merge_eof != 2'd0,
                        merge_sof != 2'd0,
                        merge_valid[1],
                        merge_valid[1] ? merge_chan[1] : merge_chan[0],
                        merge_data[0] | merge_data[1]};

  assign out_load = !out_valid || dec_tx_ready;
  assign from_buffer = out_load && count != 3'd0;

  // Prepare the pointers for both outcomes, so that dec_tx_ready only selects
  logic [2:0] head_next;
  logic [2:0] tail_next;
  logic [2:0] count_loaded;
  logic [2:0] count_held;
  logic [2:0] tail_loaded;
  logic [2:0] tail_held;

  assign head_next = (head == BUFFER_LAST) ? 3'd0 : head + 3'd1;
  assign tail_next = (tail == BUFFER_LAST) ? 3'd0 : tail + 3'd1;
  assign count_loaded = (count != 3'd0 && !stage_valid) ? count - 3'd1 : count;
  assign count_held = stage_valid ? count + 3'd1 : count;
  assign tail_loaded = (count != 3'd0 && stage_valid) ? tail_next : tail;
  assign tail_held = stage_valid ? tail_next : tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (out_load) begin
        out_valid <= count != 3'd0 || stage_valid;
      end
      if (from_buffer) begin
        head <= head_next;
      end
      tail <= out_load ? tail_loaded : tail_held;
      count <= out_load ? count_loaded : count_held;
    end
  end

  // Select the oldest buffered beat
  logic [ENTRY_WIDTH-1:0] head_entry;

  always_comb begin
    head_entry = buffer[0];
    for (int i = 1; i < BUFFER_DEPTH; i++) begin
      if (head == 3'(i)) begin
        head_entry = buffer[i];
      end
    end
  end

  // Write every arriving beat at the tail, so that dec_tx_ready reaches only the
  // pointers and the output register. A bypassed beat leaves the tail in place.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (stage_valid && tail == 3'(i)) begin
        buffer[i] <= stage_entry;
      end
    end
  end

  // Choose the next beat without dec_tx_ready, which then only enables the
  // output register. An entry loaded with no beat behind it is never valid.
  logic [ENTRY_WIDTH-1:0] next_entry;

  assign next_entry = (count != 3'd0) ? head_entry : stage_entry;

  // Reset the flags of the output register, which stand at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_entry[ENTRY_WIDTH-1:256] <= '0;
    end else if (out_load) begin
      out_entry[ENTRY_WIDTH-1:256] <= next_entry[ENTRY_WIDTH-1:256];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_entry[255:0] <= next_entry[255:0];
    end
  end

  assign dec_tx_valid = out_valid && port_rst_n;
  assign dec_tx_eof = out_entry[260];
  assign dec_tx_sof = out_entry[259];
  assign dec_tx_chan = out_entry[258:256];
  assign dec_tx_data = out_entry[255:0];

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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(stage_valid && !out_load && count == 3'(BUFFER_DEPTH)))
        else $error("%m: output stage overflow");
      assert ($onehot0(read_issued))
        else $error("%m: two channels read in one cycle");
    end
  end
`endif

endmodule
