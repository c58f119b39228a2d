// Slice rate and reset control
module slice_control (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_10g,

  // line domain status
  input  logic line_on_25,
  input  logic line_on_10,
  input  logic line_rst_n,

  // MAC domain status
  input  logic mac_on_25,
  input  logic mac_on_10,
  input  logic mac_rst_n,

  output logic line_switching,
  output logic mac_switching,
  output logic line_ready,
  output logic mac_ready,
  output logic line_hold
);

  logic       line_25_seen;
  logic       line_10_seen;
  logic       line_running;
  logic       mac_25_seen;
  logic       mac_10_seen;
  logic       mac_running;
  logic       line_mismatch;
  logic       mac_mismatch;
  logic [2:0] line_reset_stretch;

  // bring the mux enables and domain resets to clk_core
  sync_cell u_line_25_sync (
    .clk(clk),
    .d  (line_on_25),
    .q  (line_25_seen)
  );

  sync_cell u_line_10_sync (
    .clk(clk),
    .d  (line_on_10),
    .q  (line_10_seen)
  );

  sync_cell u_line_reset_sync (
    .clk(clk),
    .d  (line_rst_n),
    .q  (line_running)
  );

  sync_cell u_mac_25_sync (
    .clk(clk),
    .d  (mac_on_25),
    .q  (mac_25_seen)
  );

  sync_cell u_mac_10_sync (
    .clk(clk),
    .d  (mac_on_10),
    .q  (mac_10_seen)
  );

  sync_cell u_mac_reset_sync (
    .clk(clk),
    .d  (mac_rst_n),
    .q  (mac_running)
  );

  // compare each mux with the selected rate
  assign line_mismatch = rate_10g ? ~(line_10_seen & ~line_25_seen) : ~(line_25_seen & ~line_10_seen);
  assign mac_mismatch = rate_10g ? ~(mac_10_seen & ~mac_25_seen) : ~(mac_25_seen & ~mac_10_seen);

  // A switching domain is held in reset through its reset synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_switching <= 1'b0;
      mac_switching <= 1'b0;
      line_ready <= 1'b0;
      mac_ready <= 1'b0;
    end else begin
      line_switching <= line_mismatch;
      mac_switching <= mac_mismatch;
      line_ready <= line_running & ~line_mismatch;
      mac_ready <= mac_running & ~mac_mismatch;
    end
  end

  // Hold line events for three cycles past the line reset, which covers the toggle clear in transit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_reset_stretch <= 3'b111;
    end else begin
      line_reset_stretch <= {line_reset_stretch[1:0], ~line_running};
    end
  end

  assign line_hold = ~line_running | (|line_reset_stretch);

endmodule
