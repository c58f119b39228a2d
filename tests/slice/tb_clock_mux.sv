// Clock mux testbench
module tb_clock_mux;

  localparam realtime LINE_25_HALF = 0.621;
  localparam realtime LINE_10_HALF = 1.552;
  localparam realtime MAC_25_HALF = 1.28;
  localparam realtime MAC_10_HALF = 3.2;
  localparam realtime CORE_HALF = 0.5;
  localparam int SWITCHES = 200;

  logic clk_core = 1'b0;
  logic clk_l25 = 1'b0;
  logic clk_l10 = 1'b0;
  logic clk_m25 = 1'b0;
  logic clk_m10 = 1'b0;
  logic select_10g = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic line_clock;
  logic mac_clock;
  logic line_on_25;
  logic line_on_10;
  logic mac_on_25;
  logic mac_on_10;

  glitch_free_clock_mux u_line_mux (
    .clk_25    (clk_l25),
    .clk_10    (clk_l10),
    .clk_test  (clk_core),
    .select_10g(select_10g),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .clk_out   (line_clock),
    .on_25     (line_on_25),
    .on_10     (line_on_10)
  );

  glitch_free_clock_mux u_mac_mux (
    .clk_25    (clk_m25),
    .clk_10    (clk_m10),
    .clk_test  (clk_core),
    .select_10g(select_10g),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .clk_out   (mac_clock),
    .on_25     (mac_on_25),
    .on_10     (mac_on_10)
  );

  initial forever #CORE_HALF clk_core = ~clk_core;

  initial begin
    #0.2;
    forever #LINE_25_HALF clk_l25 = ~clk_l25;
  end

  initial begin
    #0.9;
    forever #LINE_10_HALF clk_l10 = ~clk_l10;
  end

  initial begin
    #0.4;
    forever #MAC_25_HALF clk_m25 = ~clk_m25;
  end

  initial begin
    #2.3;
    forever #MAC_10_HALF clk_m10 = ~clk_m10;
  end

  int  errors = 0;
  real line_limit_ps = 620.6;
  real mac_limit_ps = 1280.0;

  // Measure every phase of both outputs; test mode is left out, where the core clock is passed on.
  realtime line_last = 0.0;
  realtime mac_last = 0.0;
  real     line_phase_ps = 0.0;
  real     mac_phase_ps = 0.0;
  real     line_shortest_ps = 1.0e9;
  real     mac_shortest_ps = 1.0e9;
  int      line_edges = 0;
  int      mac_edges = 0;

  always @(line_clock) begin
    if (line_edges > 0 && !test_mode) begin
      line_phase_ps = ($realtime - line_last) * 1000.0;
      if (line_phase_ps < line_shortest_ps) begin
        line_shortest_ps = line_phase_ps;
      end
      if (line_phase_ps < line_limit_ps - 0.5) begin
        errors++;
        $display("%t ERROR line clock phase of %.1f ps", $realtime, line_phase_ps);
      end
    end
    line_last = $realtime;
    line_edges++;
  end

  always @(mac_clock) begin
    if (mac_edges > 0 && !test_mode) begin
      mac_phase_ps = ($realtime - mac_last) * 1000.0;
      if (mac_phase_ps < mac_shortest_ps) begin
        mac_shortest_ps = mac_phase_ps;
      end
      if (mac_phase_ps < mac_limit_ps - 0.5) begin
        errors++;
        $display("%t ERROR MAC clock phase of %.1f ps", $realtime, mac_phase_ps);
      end
    end
    mac_last = $realtime;
    mac_edges++;
  end

  // after settling, each output runs at the selected rate and shows it on its enables
  task automatic check_selected();
    real line_expected;
    real mac_expected;
    line_expected = (select_10g ? LINE_10_HALF : LINE_25_HALF) * 1000.0;
    mac_expected = (select_10g ? MAC_10_HALF : MAC_25_HALF) * 1000.0;
    repeat (3) @(posedge line_clock);
    repeat (3) @(posedge mac_clock);
    if (line_phase_ps < line_expected - 1.0 || line_phase_ps > line_expected + 1.0
        || mac_phase_ps < mac_expected - 1.0 || mac_phase_ps > mac_expected + 1.0) begin
      errors++;
      $display("%t ERROR phases %.1f and %.1f ps at %s", $realtime, line_phase_ps, mac_phase_ps,
               select_10g ? "10G" : "25G");
    end
    if (line_on_10 != select_10g || line_on_25 == select_10g || mac_on_10 != select_10g
        || mac_on_25 == select_10g) begin
      errors++;
      $display("%t ERROR enables %b%b %b%b at %s", $realtime, line_on_25, line_on_10, mac_on_25, mac_on_10,
               select_10g ? "10G" : "25G");
    end
  endtask

  initial begin
    realtime pause;
    int      test_edges;
    string   inject;
    $timeformat(-9, 1, " ns", 10);
    if ($value$plusargs("inject=%s", inject) && inject == "pulse") begin
      mac_limit_ps = 1500.0;
    end
    $display("clock mux bench: %0d switches at random phases", SWITCHES);
    #15;
    rst_n = 1'b1;
    #40;
    check_selected();

    // switch at random times, some before the previous switch has settled
    for (int index = 0; index < SWITCHES; index++) begin
      pause = $urandom_range(1, 4000) * 0.01;
      #(pause);
      select_10g = ~select_10g;
      if (index % 4 == 3) begin
        #60;
        check_selected();
      end
      if (index % 50 == 49) begin
        $display("%t %0d switches, shortest phases %.1f and %.1f ps", $realtime, index + 1, line_shortest_ps,
                 mac_shortest_ps);
      end
    end
    #60;
    check_selected();

    // a reset in mid-run stops both outputs without a short pulse
    for (int index = 0; index < 20; index++) begin
      pause = $urandom_range(1, 1000) * 0.01;
      #(pause);
      rst_n = 1'b0;
      #(pause);
      rst_n = 1'b1;
      #40;
      check_selected();
    end
    $display("%t 20 resets done", $realtime);

    // test mode passes the core clock
    test_mode = 1'b1;
    #5;
    test_edges = line_edges + mac_edges;
    #10;
    if (line_edges + mac_edges - test_edges != 40) begin
      errors++;
      $display("%t ERROR %0d edges in test mode, expected 40", $realtime, line_edges + mac_edges - test_edges);
    end

    $display("shortest phases: line %.1f ps (limit %.1f), MAC %.1f ps (limit %.1f); %0d and %0d edges",
             line_shortest_ps, line_limit_ps, mac_shortest_ps, mac_limit_ps, line_edges, mac_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
