// Payload buffer
module payload_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  // rows from the return path
  input  logic         row_write,
  input  logic [5:0]   row_index,
  input  logic [255:0] row_data,
  input  logic         payload_release,

  // egress words to the slice
  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_first,
  input  logic         egr_ready,

  output logic         evt_sent,
  output logic         evt_cut
);

  localparam logic [5:0] LAST_ROW = 6'(rxpcs_pkg::PAYLOAD_ROWS - 1);

  logic         active;
  logic         word_held;
  logic [5:0]   row;
  logic         high_half;
  logic         row_valid;
  logic         out_last;
  logic [255:0] read_data;

  // Take the next word when the output register frees up
  logic out_free;
  logic load_word;
  logic last_word;
  logic advance;

  assign out_free = !word_held || egr_ready;
  assign load_word = active && row_valid && out_free;
  assign last_word = row == LAST_ROW && high_half;
  assign advance = load_word && (row == 6'd0 || high_half);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
      row_valid <= 1'b0;
      word_held <= 1'b0;
      evt_sent <= 1'b0;
    end else begin
      // The macro reads the current row in every cycle without a write, so
      // its output holds that row from the second cycle on.
      row_valid <= active && !row_write && !advance && !payload_release;

      if (payload_release) begin
        active <= 1'b1;
      end else if (load_word && last_word) begin
        active <= 1'b0;
      end

      if (load_word) begin
        word_held <= 1'b1;
      end else if (egr_ready) begin
        word_held <= 1'b0;
      end

      evt_sent <= egr_valid && out_last;
    end
  end

  // Count a payload that the clear cuts
  // A payload released in the cycle of the clear, with words still to load or with its last word held
  // counts here and never in evt_sent. A last word handed in that cycle is lost in the slice, so it
  // counts here too. The shadow keeps the next release until the last word has left, so the clear
  // finds one payload at most.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_cut <= 1'b0;
    end else begin
      evt_cut <= clear && (payload_release || active || word_held);
    end
  end

  always_ff @(posedge clk) begin
    if (payload_release) begin
      row <= 6'd0;
      high_half <= 1'b0;
    end else if (advance) begin
      row <= row + 6'd1;
      high_half <= 1'b0;
    end else if (load_word) begin
      high_half <= 1'b1;
    end
  end

  // Output register, offered only in cycles with room in the egress FIFO
  assign egr_valid = word_held && egr_ready;

  always_ff @(posedge clk) begin
    if (load_word) begin
      egr_data <= high_half ? read_data[255:128] : read_data[127:0];
      egr_first <= row == 6'd0;
      out_last <= last_word;
    end
  end

  // Writes from the return path take the port
  sram_64x256 u_sram (
    .clk        (clk),
    .enable     (row_write || active),
    .write      (row_write),
    .address    (row_write ? row_index : row),
    .write_data (row_data),
    .read_data  (read_data)
  );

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
    if (checks_on && rst_n && row_write) begin
      assert (!active)
        else $error("%m: row %0d written while rows of the previous payload are unread", row_index);
    end
  end
`endif

endmodule
