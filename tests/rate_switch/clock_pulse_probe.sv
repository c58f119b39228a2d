// Clock pulse probe
module clock_pulse_probe #(
  parameter string NAME = "clock",
  parameter realtime MINIMUM_NS = 0.0
) (
  input logic clock
);

  timeunit 1ns;
  timeprecision 1fs;

  realtime last_edge = -1.0;
  realtime shortest_high = 1.0e6;
  realtime shortest_low = 1.0e6;
  realtime longest_high = 0.0;
  int pulses = 0;
  int errors = 0;

  // Measure every phase between two edges. The limit gives way by 1 fs, the resolution, so that a
  // phase of exactly the limit passes despite rounding of the subtraction.
  always @(clock) begin
    realtime width;

    if (last_edge >= 0.0) begin
      width = $realtime - last_edge;
      pulses++;
      if (clock == 1'b0) begin
        shortest_high = width < shortest_high ? width : shortest_high;
        longest_high = width > longest_high ? width : longest_high;
      end else begin
        shortest_low = width < shortest_low ? width : shortest_low;
      end
      if (width < MINIMUM_NS - 1.0e-6) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR [%0.3f ns] %s: %s phase of %0.3f ps, minimum %0.1f ps", $realtime, NAME,
                   clock == 1'b0 ? "high" : "low", 1000.0 * width, 1000.0 * MINIMUM_NS);
        end
      end
    end
    last_edge = $realtime;
  end

endmodule
