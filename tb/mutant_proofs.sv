// Mutant equivalence proofs
module event_toggle_proof (
  input  logic src_clk,
  input  logic dst_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic rst_core_n,
  input  logic dst_hold
);

  logic dst_rst_n;
  logic design_event;
  logic mutant_event;

  // The negative control takes the destination reset straight from the input, as if cut out.
`ifdef CUT_RESET
  assign dst_rst_n = rst_core_n;
`else
  reset_synchronizer u_core_reset (
    .clk      (dst_clk),
    .rst_in_n (rst_core_n),
    .rst_out_n(dst_rst_n)
  );
`endif

  event_synchronizer u_design (
    .src_clk  (src_clk),
    .src_rst_n(src_rst_n),
    .src_event(src_event),
    .dst_clk  (dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_hold (dst_hold),
    .dst_event(design_event)
  );

  event_synchronizer_mutant u_mutant (
    .src_clk  (src_clk),
    .src_rst_n(src_rst_n),
    .src_event(src_event),
    .dst_clk  (dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_hold (dst_hold),
    .dst_event(mutant_event)
  );

  always_comb begin
    assert (design_event == mutant_event);
  end

endmodule
