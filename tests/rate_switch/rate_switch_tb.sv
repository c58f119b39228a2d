// Rate switch with clock probes
module rate_switch_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime LINE_MINIMUM_NS = 0.6206;
  localparam realtime MAC_MINIMUM_NS = 1.28;

  rxpcs_tb bench ();

  // Probe both muxes of every slice
  clock_pulse_probe #(.NAME("slice 0 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_0 (.clock(bench.dut.u_slice_0.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 1 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_1 (.clock(bench.dut.u_slice_1.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 2 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_2 (.clock(bench.dut.u_slice_2.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 3 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_3 (.clock(bench.dut.u_slice_3.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 4 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_4 (.clock(bench.dut.u_slice_4.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 5 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_5 (.clock(bench.dut.u_slice_5.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 6 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_6 (.clock(bench.dut.u_slice_6.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 7 line mux"), .MINIMUM_NS(LINE_MINIMUM_NS)) u_line_7 (.clock(bench.dut.u_slice_7.u_line_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 0 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_0 (.clock(bench.dut.u_slice_0.u_mac_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 1 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_1 (.clock(bench.dut.u_slice_1.u_mac_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 2 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_2 (.clock(bench.dut.u_slice_2.u_mac_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 3 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_3 (.clock(bench.dut.u_slice_3.u_mac_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 4 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_4 (.clock(bench.dut.u_slice_4.u_mac_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 5 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_5 (.clock(bench.dut.u_slice_5.u_mac_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 6 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_6 (.clock(bench.dut.u_slice_6.u_mac_clock_mux.clk_out));
  clock_pulse_probe #(.NAME("slice 7 MAC mux"), .MINIMUM_NS(MAC_MINIMUM_NS)) u_mac_7 (.clock(bench.dut.u_slice_7.u_mac_clock_mux.clk_out));

  // Report the muxes and the verdict
  final begin
    int errors;
    int channel;
    realtime line_high[8];
    realtime mac_high[8];
    realtime line_short[8];
    realtime mac_short[8];
    int line_pulses[8];
    int mac_pulses[8];

    errors = bench.errors;
    errors += u_line_0.errors + u_line_1.errors + u_line_2.errors + u_line_3.errors;
    errors += u_line_4.errors + u_line_5.errors + u_line_6.errors + u_line_7.errors;
    errors += u_mac_0.errors + u_mac_1.errors + u_mac_2.errors + u_mac_3.errors;
    errors += u_mac_4.errors + u_mac_5.errors + u_mac_6.errors + u_mac_7.errors;
    line_high = '{u_line_0.longest_high, u_line_1.longest_high, u_line_2.longest_high, u_line_3.longest_high,
                  u_line_4.longest_high, u_line_5.longest_high, u_line_6.longest_high, u_line_7.longest_high};
    mac_high = '{u_mac_0.longest_high, u_mac_1.longest_high, u_mac_2.longest_high, u_mac_3.longest_high,
                 u_mac_4.longest_high, u_mac_5.longest_high, u_mac_6.longest_high, u_mac_7.longest_high};
    line_short = '{u_line_0.shortest_high < u_line_0.shortest_low ? u_line_0.shortest_high : u_line_0.shortest_low,
                   u_line_1.shortest_high < u_line_1.shortest_low ? u_line_1.shortest_high : u_line_1.shortest_low,
                   u_line_2.shortest_high < u_line_2.shortest_low ? u_line_2.shortest_high : u_line_2.shortest_low,
                   u_line_3.shortest_high < u_line_3.shortest_low ? u_line_3.shortest_high : u_line_3.shortest_low,
                   u_line_4.shortest_high < u_line_4.shortest_low ? u_line_4.shortest_high : u_line_4.shortest_low,
                   u_line_5.shortest_high < u_line_5.shortest_low ? u_line_5.shortest_high : u_line_5.shortest_low,
                   u_line_6.shortest_high < u_line_6.shortest_low ? u_line_6.shortest_high : u_line_6.shortest_low,
                   u_line_7.shortest_high < u_line_7.shortest_low ? u_line_7.shortest_high : u_line_7.shortest_low};
    mac_short = '{u_mac_0.shortest_high < u_mac_0.shortest_low ? u_mac_0.shortest_high : u_mac_0.shortest_low,
                  u_mac_1.shortest_high < u_mac_1.shortest_low ? u_mac_1.shortest_high : u_mac_1.shortest_low,
                  u_mac_2.shortest_high < u_mac_2.shortest_low ? u_mac_2.shortest_high : u_mac_2.shortest_low,
                  u_mac_3.shortest_high < u_mac_3.shortest_low ? u_mac_3.shortest_high : u_mac_3.shortest_low,
                  u_mac_4.shortest_high < u_mac_4.shortest_low ? u_mac_4.shortest_high : u_mac_4.shortest_low,
                  u_mac_5.shortest_high < u_mac_5.shortest_low ? u_mac_5.shortest_high : u_mac_5.shortest_low,
                  u_mac_6.shortest_high < u_mac_6.shortest_low ? u_mac_6.shortest_high : u_mac_6.shortest_low,
                  u_mac_7.shortest_high < u_mac_7.shortest_low ? u_mac_7.shortest_high : u_mac_7.shortest_low};
    line_pulses = '{u_line_0.pulses, u_line_1.pulses, u_line_2.pulses, u_line_3.pulses,
                    u_line_4.pulses, u_line_5.pulses, u_line_6.pulses, u_line_7.pulses};
    mac_pulses = '{u_mac_0.pulses, u_mac_1.pulses, u_mac_2.pulses, u_mac_3.pulses,
                   u_mac_4.pulses, u_mac_5.pulses, u_mac_6.pulses, u_mac_7.pulses};
    channel = bench.switch_channel;

    for (int c = 0; c < 8; c++) begin
      $display("slice %0d: line mux %0d phases, shortest %0.3f ps, longest high %0.3f ps; MAC mux %0d phases, shortest %0.3f ps, longest high %0.3f ps",
               c, line_pulses[c], 1000.0 * line_short[c], 1000.0 * line_high[c], mac_pulses[c], 1000.0 * mac_short[c],
               1000.0 * mac_high[c]);
    end

    // Check that the switched slice ran on both clocks and its neighbour on the 25G clocks alone
    if (line_high[channel] < 1.5 || mac_high[channel] < 3.1) begin
      errors++;
      $display("ERROR slice %0d never ran on the 10G clocks", channel);
    end
    if (line_high[(channel + 1) % 8] > 0.7 || mac_high[(channel + 1) % 8] > 1.3) begin
      errors++;
      $display("ERROR slice %0d left its 25G clocks", (channel + 1) % 8);
    end
    if (bench.test_name != "rate_switch") begin
      errors++;
      $display("ERROR the bench ran %s, not rate_switch", bench.test_name);
    end

    if (errors == 0) begin
      $display("RATE SWITCH PASS channel %0d", channel);
    end else begin
      $display("RATE SWITCH FAIL channel %0d: %0d errors", channel, errors);
    end
  end

endmodule
