// Scan shift testbench
`timescale 1ns/1ps

module tb_scan_shift;

  `include "scan_shift_sizes.svh"

  logic                clk_core = 1'b0;
  logic [IN_BITS-1:0]  scan_in = '0;
  wire  [OUT_BITS-1:0] scan_out;
  logic [IN_BITS-1:0]  stimulus [CYCLES];
  string               stimulus_file;
  string               response_file;
  int                  response;

  `include "scan_shift_dut.svh"

  // Run the shift clock at 100 MHz
  always #5 clk_core = ~clk_core;

  // Drive each word after a falling edge and sample 1 ns before the rising edge, so that
  // the word seen at clock k is the chain's state after k rising edges.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan-shift: give +stimulus=FILE and +response=FILE");
    end
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan-shift: cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(response, "%b\n", scan_out);
      if (cycle % 1000 == 999) begin
        $display("scan-shift: %0d of %0d clocks", cycle + 1, CYCLES);
      end
      @(negedge clk_core);
    end

    $fclose(response);
    $display("scan-shift: %0d clocks simulated", CYCLES);
    $finish;
  end

endmodule
