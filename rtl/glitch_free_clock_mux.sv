// Glitch-free clock mux
module glitch_free_clock_mux (
  input  logic clk_25,
  input  logic clk_10,
  input  logic clk_test,
  input  logic select_10g,
  input  logic test_mode,
  input  logic rst_n,
  output logic clk_out,
  output logic on_25,
  output logic on_10
);

  logic sync_25_stage1;
  logic sync_25_stage2;
  logic sync_10_stage1;
  logic sync_10_stage2;
  logic gated_25;
  logic gated_10;
  logic clk_func;

  // A side may start only while both flops of the other side are low, so the two gates are never open
  // together, even when select_10g flips back in mid-switch. A first flop holds until the second has
  // followed, so that only one flop of a side changes at an edge and the other side never samples a
  // glitch between them.
  always_ff @(posedge clk_25 or negedge rst_n) begin
    if (!rst_n) begin
      sync_25_stage1 <= 1'b0;
      sync_25_stage2 <= 1'b0;
    end else begin
      sync_25_stage1 <= (~select_10g & ~sync_10_stage1 & ~sync_10_stage2) | (sync_25_stage1 & ~sync_25_stage2);
      sync_25_stage2 <= sync_25_stage1;
    end
  end

  always_ff @(posedge clk_10 or negedge rst_n) begin
    if (!rst_n) begin
      sync_10_stage1 <= 1'b0;
      sync_10_stage2 <= 1'b0;
    end else begin
      sync_10_stage1 <= (select_10g & ~sync_25_stage1 & ~sync_25_stage2) | (sync_10_stage1 & ~sync_10_stage2);
      sync_10_stage2 <= sync_10_stage1;
    end
  end

  assign on_25 = sync_25_stage2;
  assign on_10 = sync_10_stage2;

  // gate each input clock
  clock_gate u_gate_25 (
    .clk        (clk_25),
    .enable     (sync_25_stage2),
    .test_enable(1'b0),
    .clk_out    (gated_25)
  );

  clock_gate u_gate_10 (
    .clk        (clk_10),
    .enable     (sync_10_stage2),
    .test_enable(1'b0),
    .clk_out    (gated_10)
  );

  // merge and bypass
  clock_or u_merge (
    .clk_a  (gated_25),
    .clk_b  (gated_10),
    .clk_out(clk_func)
  );

  clock_select u_test_select (
    .clk_func (clk_func),
    .clk_test (clk_test),
    .test_mode(test_mode),
    .clk_out  (clk_out)
  );

endmodule
