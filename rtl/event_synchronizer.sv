// Event synchronizer
module event_synchronizer (
  // source domain
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_event,

  // destination domain
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_hold,
  output logic dst_event
);

  logic toggle;
  logic toggle_sync;
  logic toggle_delayed;
  logic toggle_history;

  // toggle per event
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      toggle <= 1'b0;
    end else if (src_event) begin
      toggle <= ~toggle;
    end
  end

  sync_cell u_toggle_sync (
    .clk(dst_clk),
    .d  (toggle),
    .q  (toggle_sync)
  );

  // The history follows the toggle in every cycle, also in reset, so a reset on either side gives no
  // event. The extra delay lets dst_hold, the source reset seen here, arrive before a toggle that the
  // source reset cleared.
  always_ff @(posedge dst_clk) begin
    toggle_delayed <= toggle_sync;
    toggle_history <= toggle_delayed;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_event <= 1'b0;
    end else begin
      dst_event <= ~dst_hold & (toggle_delayed ^ toggle_history);
    end
  end

endmodule
