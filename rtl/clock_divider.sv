// Configuration clock divider
module clock_divider (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  output logic clk_cfg,
  output logic cfg_phase
);

  logic run;
  logic divided;

  // Synchronize both edges of the reset, so that it stops the divider only
  // at a rising clk_core edge and never cuts a high phase.
  sync_cell u_run_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (run)
  );

  always_ff @(posedge clk_core) begin
    if (!run) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // High while clk_cfg is high, so the next clk_core edge is not a clk_cfg edge
  assign cfg_phase = divided;

  // Take the clk_core pin in test mode
  clock_select u_test_select (
    .clk_func  (divided),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (clk_cfg)
  );

endmodule
