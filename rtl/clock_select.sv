// Test clock select
module clock_select (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_mode;

  assign func_mode = ~test_mode;

  // AO22 as a 2:1 mux, since the kit has no mux cell
  AO22x2_ASAP7_75t_R u_select (
    .A1(clk_func),
    .A2(func_mode),
    .B1(clk_test),
    .B2(test_mode),
    .Y (clk_out)
  );

endmodule
