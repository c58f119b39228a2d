// Asynchronous FIFO
module async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic             test_mode,

  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_overflow,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_flush
);

  localparam int COUNT = 2 * DEPTH;
  localparam int POINTER_BITS = $clog2(COUNT);
  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // The pointers use the middle 2*DEPTH codes of the reflected Gray code. The first and last of these
  // differ in the top bit only, so the wrap changes one bit at any depth.
  localparam int GRAY_OFFSET = ((1 << POINTER_BITS) - COUNT) / 2;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [ADDRESS_BITS-1:0] address_t;

  function automatic pointer_t to_gray(input pointer_t count);
    pointer_t index;
    index = count + pointer_t'(GRAY_OFFSET);
    return index ^ (index >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t index;
    index[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      index[bit_index] = index[bit_index+1] ^ gray[bit_index];
    end
    return index - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic pointer_t advance(input pointer_t count);
    return (count == pointer_t'(COUNT - 1)) ? '0 : count + 1'b1;
  endfunction

  function automatic address_t address_of(input pointer_t count);
    return (count >= pointer_t'(DEPTH)) ? address_t'(count - pointer_t'(DEPTH)) : address_t'(count);
  endfunction

  function automatic pointer_t plus_depth(input pointer_t count);
    return (count >= pointer_t'(DEPTH)) ? count - pointer_t'(DEPTH) : count + pointer_t'(DEPTH);
  endfunction

  function automatic pointer_t occupancy(input pointer_t write_count, input pointer_t read_count);
    return (write_count >= read_count) ? write_count - read_count : write_count + pointer_t'(COUNT) - read_count;
  endfunction

  localparam pointer_t GRAY_ZERO = to_gray('0);

  logic [WIDTH-1:0] row_words [DEPTH];
  logic [DEPTH-1:0] row_clock;

  logic     write_flush;
  logic     write_release;
  logic     write_pending;
  logic     write_cleared;
  logic     write_flush_next;
  logic     write_release_next;
  logic     write_pending_next;
  logic     write_active;
  logic     write_enable;
  logic     write_full;
  pointer_t write_count;
  pointer_t write_count_after;
  pointer_t write_gray;
  pointer_t read_gray_at_write;
  pointer_t read_count_at_write;
  logic     read_ack_at_write;
  logic     read_request_at_write;
  logic     write_leave_flush;

  logic     read_request;
  logic     read_ack;
  logic     read_active;
  logic     read_enable;
  logic     read_empty;
  pointer_t read_count;
  pointer_t read_count_after;
  pointer_t read_gray;
  pointer_t write_gray_at_read;
  logic     write_flush_at_read;

  // cross the pointers and the flush handshake
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    sync_cell u_write_gray_sync (
      .clk(rd_clk),
      .d  (write_gray[bit_index]),
      .q  (write_gray_at_read[bit_index])
    );

    sync_cell u_read_gray_sync (
      .clk(wr_clk),
      .d  (read_gray[bit_index]),
      .q  (read_gray_at_write[bit_index])
    );
  end

  sync_cell u_flush_sync (
    .clk(rd_clk),
    .d  (write_flush),
    .q  (write_flush_at_read)
  );

  sync_cell u_ack_sync (
    .clk(wr_clk),
    .d  (read_ack),
    .q  (read_ack_at_write)
  );

  sync_cell u_request_sync (
    .clk(wr_clk),
    .d  (read_request),
    .q  (read_request_at_write)
  );

  // Write side. The write side leads the flush: it raises write_flush, both sides clear their pointers
  // once each sees the other in the flush, and the read side resumes a cycle after write_flush falls.
  assign write_active = wr_rst_n & ~write_pending & ~write_flush;
  assign write_enable = wr_valid & write_active & ~write_full;
  assign write_count_after = write_enable ? advance(write_count) : write_count;
  assign read_count_at_write = from_gray(read_gray_at_write);

  assign write_leave_flush = wr_rst_n & read_ack_at_write & ~read_request_at_write & write_cleared
                             & (read_gray_at_write == GRAY_ZERO);

  // A reset is remembered until its flush starts, and a new flush starts only after the read side has
  // dropped the acknowledge of the previous one.
  always_comb begin
    write_pending_next = ~wr_rst_n | (write_pending & ~write_flush);
    if (write_flush) begin
      write_flush_next = ~write_leave_flush;
      write_release_next = write_leave_flush;
    end else if (write_release) begin
      write_flush_next = ~read_ack_at_write & (~wr_rst_n | write_pending | read_request_at_write);
      write_release_next = read_ack_at_write;
    end else begin
      write_flush_next = ~wr_rst_n | read_request_at_write;
      write_release_next = 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    write_pending <= write_pending_next;
    write_flush <= write_flush_next;
    write_release <= write_release_next;
  end

  // Ready is a register: room for a word that arrives one cycle late, after the write of this cycle.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= ~write_pending_next & ~write_flush_next
                  & (occupancy(write_count_after, read_count_at_write) <= pointer_t'(DEPTH - 2));
    end
  end

  // write pointer, cleared in the flush once the read side has acknowledged it
  always_ff @(posedge wr_clk) begin
    write_cleared <= write_flush & read_ack_at_write;
  end

  always_ff @(posedge wr_clk) begin
    if (write_flush && read_ack_at_write) begin
      write_count <= '0;
      write_gray <= GRAY_ZERO;
    end else if (write_enable) begin
      write_count <= write_count_after;
      write_gray <= to_gray(write_count_after);
    end
  end

  always_ff @(posedge wr_clk) begin
    write_full <= write_count_after == plus_depth(read_count_at_write);
  end

  // Storage rows on gated clocks, which saves an enable mux per bit. Test mode opens every gate, so
  // the rows shift with the scan chain. The storage has no reset because no word is read before it
  // is written.
  for (genvar row = 0; row < DEPTH; row++) begin : storage
    logic             row_write;
    logic [WIDTH-1:0] row_word;

    assign row_write = write_enable & (address_of(write_count) == address_t'(row));

    clock_gate u_row_gate (
      .clk        (wr_clk),
      .enable     (row_write),
      .test_enable(test_mode),
      .clk_out    (row_clock[row])
    );

    always_ff @(posedge row_clock[row]) begin
      row_word <= wr_data;
    end

    assign row_words[row] = row_word;
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_overflow <= 1'b0;
    end else begin
      wr_overflow <= wr_valid & write_active & write_full;
    end
  end

`ifndef SYNTHESIS
  // start the checks once a reset has been seen, since the state is random before it
  /* verilator lint_off PROCASSINIT */
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // check for design-review fault R1
  always_ff @(posedge wr_clk) begin
    if (checks_on && wr_valid && write_active) begin
      assert (!write_full)
      else $error("async_fifo: write into a full FIFO");
    end
  end
`endif

  // Read side. A reset raises read_request, which stays high until the write side's flush is seen.
  assign read_active = rd_rst_n & ~read_request & ~read_ack & ~write_flush_at_read;
  assign rd_empty = read_empty | ~read_active;
  assign read_enable = rd_pop & ~rd_empty;
  assign read_count_after = read_enable ? advance(read_count) : read_count;
  assign rd_data = row_words[address_of(read_count)];
  assign rd_flush = write_flush_at_read;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_request <= 1'b1;
      read_ack <= 1'b0;
    end else begin
      read_ack <= write_flush_at_read;
      if (write_flush_at_read) begin
        read_request <= 1'b0;
      end
    end
  end

  // read pointer
  always_ff @(posedge rd_clk) begin
    if (write_flush_at_read) begin
      read_count <= '0;
      read_gray <= GRAY_ZERO;
    end else if (read_enable) begin
      read_count <= read_count_after;
      read_gray <= to_gray(read_count_after);
    end
  end

  always_ff @(posedge rd_clk) begin
    read_empty <= to_gray(read_count_after) == write_gray_at_read;
  end

endmodule
