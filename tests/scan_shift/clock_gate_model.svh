// Kit clock gate model

// The Liberty gives the ICG cells as a state table, which the Liberty reader skips, so each one
// is declared here with this macro: a latch that is open while CLK is low, and an AND.
`define SCAN_SHIFT_CLOCK_GATE(cell) \
module cell (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
  logic enable_latched; \
  always_latch if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule
