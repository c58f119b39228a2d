// Flush handshake probe
// Reports each write-side edge at which the flush mutants 28 and 98 leave write_release without the
// second flush that the design starts: a reset came and went while the read side still held its
// acknowledge, and the reset was over at the edge before.
module flush_return_probe (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic write_flush,
  input logic write_release,
  input logic write_pending,
  input logic read_ack_at_write,
  input logic read_request_at_write
);

  logic reset_before = 1'b0;

  always @(posedge wr_clk) begin
    if (write_release && !write_flush && !read_ack_at_write && !read_request_at_write && wr_rst_n
        && write_pending && reset_before) begin
      $display("PROBE %m: second flush that the mutant skips, at %0.3f ns", $realtime);
    end
    reset_before <= wr_rst_n;
  end

endmodule

bind async_fifo flush_return_probe u_return_probe (
  .wr_clk               (wr_clk),
  .wr_rst_n             (wr_rst_n),
  .write_flush          (write_flush),
  .write_release        (write_release),
  .write_pending        (write_pending),
  .read_ack_at_write    (read_ack_at_write),
  .read_request_at_write(read_request_at_write)
);
