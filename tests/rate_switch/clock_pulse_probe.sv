// Clock pulse probe
module clock_pulse_probe #(
  parameter int SLICE = 0,
  parameter string MUX = "line",
  parameter realtime MINIMUM_NS = 0.0,
  parameter realtime WINDOW_NS = 100.0
) (
  input logic clock,
  input logic select_10g
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int TO_10G = 0;
  localparam int TO_25G = 1;

  realtime last_edge = -1.0;
  realtime shortest_high = 1.0e6;
  realtime shortest_low = 1.0e6;
  realtime longest_high = 0.0;
  int pulses = 0;
  int errors = 0;
  int unknowns = 0;

  realtime switch_time = -1.0;
  int direction = TO_10G;
  logic last_select = 1'bx;
  int switches[2] = '{0, 0};
  int switch_phases[2] = '{0, 0};
  realtime switch_high[2] = '{1.0e6, 1.0e6};
  realtime switch_low[2] = '{1.0e6, 1.0e6};
  realtime steady_high = 1.0e6;
  realtime steady_low = 1.0e6;

  string name;

  initial begin
    name = $sformatf("slice %0d %s mux", SLICE, MUX);
    #0 last_select = select_10g;
  end

  // Open a switch window on each change of the rate select
  always @(select_10g) begin
    if (last_select === 1'b0 && select_10g === 1'b1) begin
      direction = TO_10G;
      switch_time = $realtime;
      switches[TO_10G]++;
    end else if (last_select === 1'b1 && select_10g === 1'b0) begin
      direction = TO_25G;
      switch_time = $realtime;
      switches[TO_25G]++;
    end
    last_select = select_10g;
  end

  // Measure every phase between two edges, and keep the phases of each switch window apart from
  // those of steady running. The limit gives way by 1 fs, the resolution, so that a phase of exactly
  // the limit passes despite rounding of the subtraction. Once the clock has been known, an unknown
  // value counts as an error, because a gate model passes x when its enable is unknown.
  always @(clock) begin
    realtime width;

    if (clock !== 1'b0 && clock !== 1'b1) begin
      if (last_edge >= 0.0) begin
        errors++;
        unknowns++;
        if (errors <= 10) begin
          $display("ERROR [%0.3f ns] %s: clock is %b", $realtime, name, clock);
        end
      end
    end else begin
      if (last_edge >= 0.0) begin
        width = $realtime - last_edge;
        pulses++;
        if (clock == 1'b0) begin
          shortest_high = width < shortest_high ? width : shortest_high;
          longest_high = width > longest_high ? width : longest_high;
        end else begin
          shortest_low = width < shortest_low ? width : shortest_low;
        end
        if (switch_time >= 0.0 && $realtime - switch_time <= WINDOW_NS) begin
          switch_phases[direction]++;
          if (clock == 1'b0) begin
            switch_high[direction] = width < switch_high[direction] ? width : switch_high[direction];
          end else begin
            switch_low[direction] = width < switch_low[direction] ? width : switch_low[direction];
          end
        end else if (clock == 1'b0) begin
          steady_high = width < steady_high ? width : steady_high;
        end else begin
          steady_low = width < steady_low ? width : steady_low;
        end
        if (width < MINIMUM_NS - 1.0e-6) begin
          errors++;
          if (errors <= 10) begin
            $display("ERROR [%0.3f ns] %s: %s phase of %0.3f ps, minimum %0.1f ps", $realtime, name,
                     clock == 1'b0 ? "high" : "low", 1000.0 * width, 1000.0 * MINIMUM_NS);
          end
        end
      end
      last_edge = $realtime;
    end
  end

  // Report the figures for the result table
  final begin
    $write("PROBE slice=%0d mux=%s phases=%0d errors=%0d unknowns=%0d ", SLICE, MUX, pulses, errors, unknowns);
    $write("shortest_high_ps=%0.3f shortest_low_ps=%0.3f ", 1000.0 * shortest_high, 1000.0 * shortest_low);
    $display("longest_high_ps=%0.3f steady_high_ps=%0.3f steady_low_ps=%0.3f", 1000.0 * longest_high,
             1000.0 * steady_high, 1000.0 * steady_low);
    for (int d = TO_10G; d <= TO_25G; d++) begin
      $write("SWITCH slice=%0d mux=%s direction=%s switches=%0d phases=%0d ", SLICE, MUX,
             d == TO_10G ? "to_10g" : "to_25g", switches[d], switch_phases[d]);
      $display("shortest_high_ps=%0.3f shortest_low_ps=%0.3f", 1000.0 * switch_high[d], 1000.0 * switch_low[d]);
    end
  end

endmodule
