// Rate switch of the routed slice
module rate_switch_netlist_tb;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD_NS = 1.0;
  localparam realtime L25_PERIOD_NS = 1.241212;
  localparam realtime L10_PERIOD_NS = 3.10303;
  localparam realtime M25_PERIOD_NS = 2.56;
  localparam realtime M10_PERIOD_NS = 6.4;
  localparam realtime WINDOW_NS = 100.0;
  localparam realtime DWELL_NS = 200.0;
  localparam int CHANNEL = 3;

  logic clk_core = 1'b0;
  logic clk_l25 = 1'b0;
  logic clk_l10 = 1'b0;
  logic clk_m25 = 1'b0;
  logic clk_m10 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_line_n = 1'b0;
  logic rst_mac_n = 1'b0;
  logic cfg_enable = 1'b0;
  logic cfg_rate_10g = 1'b0;
  logic [31:0] serdes_rxd = 32'h5555_5555;

  wire ing_valid;
  wire [127:0] ing_data;
  wire [7:0] ing_index;
  wire line_ready;
  wire egr_ready;
  wire mac_ready;
  wire evt_delimiter;
  wire evt_burst_end;
  wire evt_overflow;
  wire [63:0] mac_rxd;
  wire [7:0] mac_rxc;
  wire [2:0] scan_out;

  int errors = 0;
  int switches = 1;

  rxpcs_slice dut (
    .clk_core     (clk_core),
    .clk_l25      (clk_l25),
    .clk_l10      (clk_l10),
    .clk_m25      (clk_m25),
    .clk_m10      (clk_m10),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .rst_core_n   (rst_core_n),
    .cfg_enable   (cfg_enable),
    .cfg_rate_10g (cfg_rate_10g),
    .cfg_threshold(4'd4),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .ing_index    (ing_index),
    .line_ready   (line_ready),
    .egr_valid    (1'b0),
    .egr_data     (128'd0),
    .egr_first    (1'b0),
    .egr_ready    (egr_ready),
    .mac_ready    (mac_ready),
    .evt_delimiter(evt_delimiter),
    .evt_burst_end(evt_burst_end),
    .evt_overflow (evt_overflow),
    .serdes_rxd   (serdes_rxd),
    .mac_rxd      (mac_rxd),
    .mac_rxc      (mac_rxc),
    .rst_line_n   (rst_line_n),
    .rst_mac_n    (rst_mac_n),
    .scan_in      (3'd0),
    .scan_out     (scan_out)
  );

  // Probe the outputs of both muxes, the test selects' cells. The probes set no fixed minimum,
  // because the annotated clock path has unequal rise and fall delays. The result table holds the
  // phases of each switch against the same output's phases in steady running.
  clock_pulse_probe #(.SLICE(CHANNEL), .MUX("line"), .WINDOW_NS(WINDOW_NS)) u_line (
    .clock(dut.\u_line_clock_mux.u_test_select.u_select .Y), .select_10g(cfg_rate_10g));
  clock_pulse_probe #(.SLICE(CHANNEL), .MUX("MAC"), .WINDOW_NS(WINDOW_NS)) u_mac (
    .clock(dut.\u_mac_clock_mux.u_test_select.u_select .Y), .select_10g(cfg_rate_10g));

  // Run the clocks at the top testbench's periods and phases
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #0.311;
    forever #(L25_PERIOD_NS / 2.0) clk_l25 = ~clk_l25;
  end

  initial begin
    #0.737;
    forever #(L10_PERIOD_NS / 2.0) clk_l10 = ~clk_l10;
  end

  initial begin
    #0.453;
    forever #(M25_PERIOD_NS / 2.0) clk_m25 = ~clk_m25;
  end

  initial begin
    #1.129;
    forever #(M10_PERIOD_NS / 2.0) clk_m10 = ~clk_m10;
  end

  // Change the line word on the falling edge of the line clock in use
  always begin
    if (cfg_rate_10g) begin
      @(negedge clk_l10);
    end else begin
      @(negedge clk_l25);
    end
    serdes_rxd = ~serdes_rxd;
  end

  // Wait for both domains of the slice to be ready
  task automatic wait_ready(string what, realtime start);
    while (!(line_ready === 1'b1 && mac_ready === 1'b1)) begin
      if ($realtime - start > 3000.0) begin
        errors++;
        $display("ERROR [%0.1f ns] line_ready %b mac_ready %b 3 us after %s", $realtime, line_ready, mac_ready,
                 what);
        return;
      end
      @(negedge clk_core);
    end
    $display("[%0.1f ns] rate_switch: ready %0.1f ns after %s", $realtime, $realtime - start, what);
  endtask

  // Change the rate select from the core side, half a core cycle from its sampling edge
  task automatic switch_rate(bit to_10g);
    string what;
    realtime start;

    what = to_10g ? "the switch to 10G" : "the switch to 25G";
    @(negedge clk_core);
    cfg_rate_10g = to_10g;
    start = $realtime;
    $display("[%0.1f ns] rate_switch: switch to %s", $realtime, to_10g ? "10G" : "25G");
    while (line_ready === 1'b1 && mac_ready === 1'b1) begin
      if ($realtime - start > 100.0) begin
        errors++;
        $display("ERROR [%0.1f ns] line_ready and mac_ready stay high 100 ns after %s", $realtime, what);
        break;
      end
      @(negedge clk_core);
    end
    wait_ready(what, start);
    #(DWELL_NS);
  endtask

  // Bring up at 25G, then switch to 10G and back, as the top testbench's run does
  initial begin
    void'($value$plusargs("switches=%d", switches));
    #(40.0);
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    rst_mac_n = 1'b1;
    @(negedge clk_core);
    cfg_enable = 1'b1;
    wait_ready("the release of the resets", $realtime);
    #(DWELL_NS);
    for (int k = 0; k < switches; k++) begin
      switch_rate(1'b1);
      switch_rate(1'b0);
    end
    $finish;
  end

  // Report the verdict
  final begin
    if (u_line.longest_high < 1.5 || u_mac.longest_high < 3.1) begin
      errors++;
      $display("ERROR the slice never ran on the 10G clocks");
    end
    $display("FIGURE channel %0d", CHANNEL);
    $display("FIGURE window_ns %0.1f", WINDOW_NS);
    $display("FIGURE bench_errors %0d", errors);
    errors += u_line.errors + u_mac.errors;
    if (errors == 0) begin
      $display("RATE SWITCH PASS channel %0d", CHANNEL);
    end else begin
      $display("RATE SWITCH FAIL channel %0d: %0d errors", CHANNEL, errors);
    end
  end

endmodule
