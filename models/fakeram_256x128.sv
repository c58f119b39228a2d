// Codeword SRAM model
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (!ce_in) begin
      rd_out <= 'x;
    end else if ($isunknown({we_in, addr_in})) begin
      // Spoil every row on an unknown control, since the macro may write anywhere then.
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
      $display("fakeram_256x128 %m: unknown control, we_in %b addr_in %h", we_in, addr_in);
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
