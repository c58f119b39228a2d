// Codeword buffer
module codeword_buffer (
  input  logic         clk,
  input  logic         rst_n,

  // ingress words from the slice
  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic [7:0]   ing_index,
  input  logic         line_ready,

  // dispatcher
  input  logic         read_start,
  input  logic         read_allowed,
  output logic         codeword_ready,
  output logic         read_issued,
  output logic         read_done,

  // read register at the macro pins
  output logic         beat_valid,
  output logic         beat_sof,
  output logic         beat_eof,
  output logic [255:0] beat_data,

  // events
  output logic         evt_stored,
  output logic         evt_dropped
);

  localparam int BEATS = rxpcs_pkg::CODEWORD_BEATS;
  localparam logic [7:0] FIRST_WORD = 8'(rxpcs_pkg::FIRST_LINE_WORD);
  localparam logic [7:0] LAST_WORD = 8'(rxpcs_pkg::LAST_LINE_WORD);
  localparam logic [6:0] LAST_BEAT = 7'(BEATS - 1);
  localparam logic [1:0] SLOTS = 2'd3;

  function automatic logic [7:0] slot_base(input logic [1:0] slot);
    case (slot)
      2'd1: return 8'(BEATS);
      2'd2: return 8'(2 * BEATS);
      default: return 8'd0;
    endcase
  endfunction

  logic         filling;
  logic [1:0]   stored;
  logic [1:0]   read_slot;
  logic         reading;
  logic [6:0]   read_beat;
  logic [7:0]   read_address;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] even_word;
  logic [127:0] odd_word;
  logic [127:0] even_read;
  logic [127:0] odd_read;
  logic         issue_sof;
  logic         issue_eof;
  logic         macro_read;
  logic         macro_sof;
  logic         macro_eof;

  // Base of the slot being filled, the one after the stored codewords. It
  // moves on only when a codeword is complete.
  logic [7:0] fill_base;
  logic [7:0] write_address;

  assign write_address = fill_base + {1'b0, ing_index[7:1]};

  // Classify the incoming word
  logic word_taken;
  logic word_first;
  logic word_last;
  logic slot_free;
  logic pair_write;

  assign word_taken = ing_valid && line_ready;
  assign word_first = word_taken && ing_index == FIRST_WORD;
  assign word_last = word_taken && filling && ing_index == LAST_WORD;
  assign slot_free = stored != SLOTS;
  assign pair_write = word_taken && filling && ing_index[0];

  // Fill state and its events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      evt_stored <= 1'b0;
      evt_dropped <= 1'b0;
    end else begin
      evt_stored <= word_last;
      evt_dropped <= (filling && !line_ready) || (word_first && (filling || !slot_free));
      if (!line_ready || word_last) begin
        filling <= 1'b0;
      end else if (word_first) begin
        filling <= slot_free;
      end
    end
  end

  // Read a beat when the output stage has room and no pair is written
  logic read_now;
  logic read_last;

  assign read_now = reading && read_allowed && !pair_write;
  assign read_last = read_now && read_beat == LAST_BEAT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_base <= slot_base(2'd0);
      stored <= 2'd0;
      read_slot <= 2'd0;
      reading <= 1'b0;
    end else begin
      if (word_last) begin
        fill_base <= (fill_base == slot_base(SLOTS - 2'd1)) ? slot_base(2'd0) : fill_base + 8'(BEATS);
      end
      stored <= stored + {1'b0, word_last} - {1'b0, read_last};
      if (read_last) begin
        read_slot <= (read_slot == SLOTS - 2'd1) ? 2'd0 : read_slot + 2'd1;
      end
      if (read_start) begin
        reading <= 1'b1;
      end else if (read_last) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_beat <= 7'd0;
      read_address <= slot_base(read_slot);
    end else if (read_now) begin
      read_beat <= read_beat + 7'd1;
      read_address <= read_address + 8'd1;
    end
  end

  assign codeword_ready = stored != 2'd0;

  // SRAM input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      read_issued <= 1'b0;
      issue_sof <= 1'b0;
      issue_eof <= 1'b0;
    end else begin
      sram_enable <= pair_write || read_now;
      sram_write <= pair_write;
      read_issued <= read_now;
      issue_sof <= read_now && read_beat == 7'd0;
      issue_eof <= read_last;
    end
  end

  // Hold each even word for its pair. The odd word register loads in every
  // cycle, since it is written to the macro only in the cycle after an odd word.
  always_ff @(posedge clk) begin
    sram_address <= pair_write ? write_address : read_address;
    odd_word <= ing_data;
    if (word_taken && !ing_index[0]) begin
      even_word <= ing_data;
    end
  end

  assign read_done = issue_eof;

  // Even words in one macro, odd words in the other
  sram_256x128 u_sram_even (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (even_word),
    .read_data  (even_read)
  );

  sram_256x128 u_sram_odd (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (odd_word),
    .read_data  (odd_read)
  );

  // Delay the beat flags by the macro's own output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      macro_sof <= 1'b0;
      macro_eof <= 1'b0;
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
      beat_eof <= 1'b0;
    end else begin
      macro_read <= read_issued;
      macro_sof <= issue_sof;
      macro_eof <= issue_eof;
      beat_valid <= macro_read;
      beat_sof <= macro_sof;
      beat_eof <= macro_eof;
    end
  end

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    beat_data <= {odd_read, even_read};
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

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && read_start) begin
      assert (!reading && stored != 2'd0)
        else $error("%m: read started without a ready codeword");
    end
  end
`endif

endmodule
