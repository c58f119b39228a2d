// Rate switch with clock probes
module rate_switch_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime LINE_MINIMUM_NS = 0.6206;
  localparam realtime MAC_MINIMUM_NS = 1.28;
  localparam realtime WINDOW_NS = 100.0;

  rxpcs_tb bench ();

  // Probe both muxes of every slice
  clock_pulse_probe #(.SLICE(0), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_0 (
    .clock(bench.dut.u_slice_0.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_0.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(1), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_1 (
    .clock(bench.dut.u_slice_1.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_1.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(2), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_2 (
    .clock(bench.dut.u_slice_2.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_2.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(3), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_3 (
    .clock(bench.dut.u_slice_3.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_3.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(4), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_4 (
    .clock(bench.dut.u_slice_4.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_4.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(5), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_5 (
    .clock(bench.dut.u_slice_5.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_5.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(6), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_6 (
    .clock(bench.dut.u_slice_6.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_6.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(7), .MUX("line"), .MINIMUM_NS(LINE_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_line_7 (
    .clock(bench.dut.u_slice_7.u_line_clock_mux.clk_out), .select_10g(bench.dut.u_slice_7.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(0), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_0 (
    .clock(bench.dut.u_slice_0.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_0.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(1), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_1 (
    .clock(bench.dut.u_slice_1.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_1.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(2), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_2 (
    .clock(bench.dut.u_slice_2.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_2.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(3), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_3 (
    .clock(bench.dut.u_slice_3.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_3.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(4), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_4 (
    .clock(bench.dut.u_slice_4.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_4.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(5), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_5 (
    .clock(bench.dut.u_slice_5.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_5.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(6), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_6 (
    .clock(bench.dut.u_slice_6.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_6.cfg_rate_10g));
  clock_pulse_probe #(.SLICE(7), .MUX("MAC"), .MINIMUM_NS(MAC_MINIMUM_NS), .WINDOW_NS(WINDOW_NS)) u_mac_7 (
    .clock(bench.dut.u_slice_7.u_mac_clock_mux.clk_out), .select_10g(bench.dut.u_slice_7.cfg_rate_10g));

  // Report the verdict
  final begin
    int errors;
    int channel;
    realtime line_high[8];
    realtime mac_high[8];

    errors = bench.errors;
    errors += u_line_0.errors + u_line_1.errors + u_line_2.errors + u_line_3.errors;
    errors += u_line_4.errors + u_line_5.errors + u_line_6.errors + u_line_7.errors;
    errors += u_mac_0.errors + u_mac_1.errors + u_mac_2.errors + u_mac_3.errors;
    errors += u_mac_4.errors + u_mac_5.errors + u_mac_6.errors + u_mac_7.errors;
    line_high = '{u_line_0.longest_high, u_line_1.longest_high, u_line_2.longest_high, u_line_3.longest_high,
                  u_line_4.longest_high, u_line_5.longest_high, u_line_6.longest_high, u_line_7.longest_high};
    mac_high = '{u_mac_0.longest_high, u_mac_1.longest_high, u_mac_2.longest_high, u_mac_3.longest_high,
                 u_mac_4.longest_high, u_mac_5.longest_high, u_mac_6.longest_high, u_mac_7.longest_high};
    channel = bench.switch_channel;
    $display("FIGURE channel %0d", channel);
    $display("FIGURE bench_errors %0d", bench.errors);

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
