// Reset synchronizer
module reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sync_reset_stage1;
  logic sync_reset_stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync_reset_stage1 <= 1'b0;
      sync_reset_stage2 <= 1'b0;
    end else begin
      sync_reset_stage1 <= 1'b1;
      sync_reset_stage2 <= sync_reset_stage1;
    end
  end

  assign rst_out_n = sync_reset_stage2;

endmodule
