
  // Mutant 28 drops write_pending one edge after the reset, where the design keeps it until the next
  // flush. The two differ only where a write or the flush decision of write_release meets a pending
  // that the mutant has already dropped.
  logic reset_before;

  always_ff @(posedge wr_clk) begin
    reset_before <= wr_rst_n;
    if (reset_before && wr_rst_n && write_pending && !write_flush) begin
      assert (!wr_valid);
      assert (!(write_release && !read_ack_at_write && !read_request_at_write));
    end
  end

endmodule
