// Asynchronous FIFO harness
module async_fifo_harness #(
  parameter int      DEPTH = 8,
  parameter realtime WRITE_HALF = 0.5,
  parameter realtime READ_HALF = 1.28,
  parameter bit      REGISTERED = 1'b0
) (
  input  bit run,
  input  bit overwrite,
  output int errors,
  output int words,
  output int fills,
  output int wraps,
  output int resets,
  output bit done
);

  localparam int WIDTH = 40;

  logic             test_mode = 1'b0;
  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_valid = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_ready;
  logic             wr_overflow;
  logic             rd_pop = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;
  logic             rd_flush;

  async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (.*);

  initial begin
    #(WRITE_HALF * 0.3);
    forever #WRITE_HALF wr_clk = ~wr_clk;
  end

  initial begin
    #(READ_HALF * 0.7);
    forever #READ_HALF rd_clk = ~rd_clk;
  end

  // word = {epoch, sequence, check byte}
  function automatic logic [7:0] check_byte(input logic [7:0] epoch, input logic [23:0] sequence_number);
    return epoch ^ sequence_number[7:0] ^ sequence_number[15:8] ^ sequence_number[23:16] ^ 8'h5A;
  endfunction

  logic [7:0]  epoch = '0;
  logic [23:0] write_sequence = '0;
  logic [4:0]  write_gray_before = '0;
  logic [4:0]  write_count_before = '0;
  bit          overwrite_done = 1'b0;

  logic [7:0]  read_epoch = '0;
  logic [7:0]  oldest_epoch = '0;
  logic [23:0] read_sequence = '0;
  bit          read_any = 1'b0;
  logic [4:0]  read_gray_before = '0;
  bit          ack_before = 1'b0;

  initial begin
    errors = 0;
    words = 0;
    fills = 0;
    wraps = 0;
    resets = 0;
    done = 1'b0;
  end

  function automatic int changed_bits(input logic [4:0] earlier, input logic [4:0] later);
    return $countones(earlier ^ later);
  endfunction

  // Writer: a word in about three of four cycles. A registered writer takes a word while wr_ready is
  // high and writes it a cycle later, as the slice's egress input does. A direct writer writes while
  // the FIFO is not full, as the aligner does. The transfer decided at one negedge happens at the next
  // posedge and is booked at the negedge after it.
  bit               write_next = 1'b0;
  bit               read_next = 1'b0;
  bit               held_valid = 1'b0;
  logic [WIDTH-1:0] held_data = '0;

  always @(negedge wr_clk) begin
    bit want;
    if (write_next) begin
      if (!REGISTERED) begin
        write_sequence = write_sequence + 1'b1;
      end
      if (changed_bits(write_gray_before, 5'(u_fifo.write_gray)) != 1) begin
        errors++;
        $display("%t depth %0d: write pointer %b -> %b", $realtime, DEPTH, write_gray_before, u_fifo.write_gray);
      end
      if (5'(u_fifo.write_count) < write_count_before) begin
        wraps++;
      end
    end
    if (u_fifo.write_active && (u_fifo.write_full || !wr_ready)) begin
      fills++;
    end
    write_gray_before = 5'(u_fifo.write_gray);
    write_count_before = 5'(u_fifo.write_count);
    want = run && $urandom_range(0, 3) != 0;

    if (REGISTERED) begin
      wr_valid <= held_valid;
      wr_data <= held_data;
      write_next = held_valid && u_fifo.write_active && !u_fifo.write_full;
      held_valid = want && wr_ready;
      held_data = {epoch, write_sequence, check_byte(epoch, write_sequence)};
      if (held_valid) begin
        write_sequence = write_sequence + 1'b1;
      end
    end else begin
      want = want && !u_fifo.write_full;

      // one write into a full FIFO, to see the assertion fire
      if (overwrite && !overwrite_done && u_fifo.write_active && u_fifo.write_full) begin
        want = 1'b1;
        overwrite_done = 1'b1;
      end
      write_next = want && u_fifo.write_active && !u_fifo.write_full;
      wr_valid <= want;
      wr_data <= {epoch, write_sequence, check_byte(epoch, write_sequence)};
    end
  end

  // Reader: pops in about half the cycles, or one in eight while slow, and checks each word as it
  // decides to take it.
  bit read_slow = 1'b0;

  initial begin
    realtime phase;
    forever begin
      phase = $urandom_range(200, 900);
      #(phase);
      read_slow = ~read_slow;
    end
  end

  always @(negedge rd_clk) begin
    logic [7:0]  epoch_in;
    logic [23:0] sequence_in;
    if (read_next && changed_bits(read_gray_before, 5'(u_fifo.read_gray)) != 1) begin
      errors++;
      $display("%t depth %0d: read pointer %b -> %b", $realtime, DEPTH, read_gray_before, u_fifo.read_gray);
    end

    // after an acknowledged flush only words of the epoch current at the flush may come
    if (u_fifo.read_ack && !ack_before) begin
      oldest_epoch = epoch;
    end
    ack_before = u_fifo.read_ack;

    read_next = run && !rd_empty && $urandom_range(0, read_slow ? 7 : 1) == 0;
    if (read_next) begin
      {epoch_in, sequence_in} = rd_data[WIDTH-1:8];
      if (rd_data[7:0] != check_byte(epoch_in, sequence_in)) begin
        errors++;
        $display("%t depth %0d: corrupt word %h", $realtime, DEPTH, rd_data);
      end else if (read_any && epoch_in == read_epoch && sequence_in != read_sequence + 1'b1) begin
        errors++;
        $display("%t depth %0d: word %0d.%0d after %0d.%0d", $realtime, DEPTH, epoch_in, sequence_in, read_epoch,
                 read_sequence);
      end else if (epoch_in < oldest_epoch || (read_any && epoch_in < read_epoch)) begin
        errors++;
        $display("%t depth %0d: stale word of epoch %0d, oldest allowed %0d", $realtime, DEPTH, epoch_in,
                 oldest_epoch);
      end
      read_epoch = epoch_in;
      read_sequence = sequence_in;
      read_any = 1'b1;
      words++;
    end
    read_gray_before = 5'(u_fifo.read_gray);
    rd_pop <= read_next;
  end

  // Reset one side, the other or both, for a few cycles, and start a new epoch.
  task automatic reset_sides(input int which);
    resets++;
    epoch = epoch + 1'b1;
    if (which != 1) begin
      @(posedge wr_clk);
      wr_rst_n <= 1'b0;
    end
    if (which != 0) begin
      @(posedge rd_clk);
      rd_rst_n <= 1'b0;
    end
    repeat ($urandom_range(1, 6)) @(posedge wr_clk);
    repeat ($urandom_range(1, 4)) @(posedge rd_clk);
    @(posedge wr_clk);
    wr_rst_n <= 1'b1;
    @(posedge rd_clk);
    rd_rst_n <= 1'b1;
  endtask

  // Resets change just after a clock edge, as a reset synchronizer's output does.
  initial begin
    realtime pause;
    #10;
    @(posedge wr_clk);
    wr_rst_n <= 1'b1;
    @(posedge rd_clk);
    rd_rst_n <= 1'b1;
    wait (run);
    for (int round = 0; round < 30; round++) begin
      pause = $urandom_range(200, 1200);
      #(pause);
      reset_sides(round % 3);
    end
    #1000;
    done = 1'b1;
  end

endmodule
