// Four-state reset check

module tb_four_state;

  timeunit 1ns;
  timeprecision 100fs;

  import rxpcs_pkg::*;

  // Clock edges fall on whole picoseconds and samples half a picosecond later, so that a sample
  // never shares a time step with an edge and never sees a zero-delay glitch.
  localparam realtime CORE_HALF = 0.5;
  localparam realtime L25_HALF = 0.621;
  localparam realtime L10_HALF = 1.552;
  localparam realtime M25_HALF = 1.28;
  localparam realtime M10_HALF = 3.2;
  localparam realtime SAMPLE_OFFSET = 0.0005;
  localparam realtime SAMPLE_PERIOD = 0.1;

  localparam realtime ASSERT_AT = 2.0;
  localparam realtime CHECK_FROM = 102.0;
  localparam realtime RELEASE_AT = 202.0;
  localparam realtime ACCESS_AT = 402.0;
  localparam realtime SWITCH_TIME = 400.0;
  localparam realtime END_AT = 1402.0;
  localparam int MAX_REPORTS = 20;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_l25 = 1'b0;
  logic clk_l10 = 1'b0;
  logic clk_m25 = 1'b0;
  logic clk_m10 = 1'b0;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(L25_HALF) clk_l25 = ~clk_l25;
  always #(L10_HALF) clk_l10 = ~clk_l10;
  always #(M25_HALF) clk_m25 = ~clk_m25;
  always #(M10_HALF) clk_m10 = ~clk_m10;

  // Resets start unknown
  logic       rst_core_n;
  logic       s_axil_aresetn;
  logic [7:0] rst_line_n;
  logic [7:0] rst_mac_n;

  // Other inputs
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in_top = '0;
  logic [23:0]  scan_in_ch = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bready = 1'b1;
  logic         s_axil_arvalid = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rready = 1'b0;
  logic         dec_tx_ready = 1'b1;
  logic [255:0] dec_rx_data = '0;
  logic [2:0]   dec_rx_chan = '0;
  logic         dec_rx_sof = 1'b0;
  logic         dec_rx_eof = 1'b0;
  logic         dec_rx_valid = 1'b0;
  logic [255:0] serdes_rxd = '0;

  // Outputs
  logic         cfg_clk;
  logic [3:0]   scan_out_top;
  logic [23:0]  scan_out_ch;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [255:0] dec_tx_data;
  logic [2:0]   dec_tx_chan;
  logic         dec_tx_sof;
  logic         dec_tx_eof;
  logic         dec_tx_valid;
  logic         dec_rx_ready;
  logic [511:0] mac_rxd;
  logic [63:0]  mac_rxc;

  rxpcs_top dut (.*);

  // Sample every output
  string   phase = "before reset";
  int      samples = 0;
  int      unknowns = 0;
  int      reports = 0;
  int      unknown_count [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  function automatic void flag(string name, logic [511:0] value);
    string key;
    key = {phase, ", ", name};
    unknowns++;
    if (!unknown_count.exists(key)) begin
      unknown_count[key] = 0;
      first_unknown[key] = $realtime;
    end
    unknown_count[key]++;
    last_unknown[key] = $realtime;
    if (reports < MAX_REPORTS) begin
      $display("%10.3f ns ERROR %s: %s unknown, %h", $realtime, phase, name, value);
    end
    reports++;
  endfunction

  function automatic void check_known(string name, logic [511:0] value);
    if ($isunknown(value)) begin
      flag(name, value);
    end
  endfunction

  function automatic void sample_outputs();
    samples++;
    check_known("cfg_clk", cfg_clk);
    check_known("dec_tx_valid", dec_tx_valid);
    check_known("dec_tx_sof", dec_tx_sof);
    check_known("dec_tx_eof", dec_tx_eof);
    check_known("dec_tx_chan", dec_tx_chan);
    check_known("dec_rx_ready", dec_rx_ready);
    check_known("s_axil_awready", s_axil_awready);
    check_known("s_axil_wready", s_axil_wready);
    check_known("s_axil_bvalid", s_axil_bvalid);
    check_known("s_axil_bresp", s_axil_bresp);
    check_known("s_axil_arready", s_axil_arready);
    check_known("s_axil_rvalid", s_axil_rvalid);
    check_known("s_axil_rresp", s_axil_rresp);
    check_known("mac_rxc", mac_rxc);
    check_known("mac_rxd", mac_rxd);
    check_known("scan_out_top", scan_out_top);
    check_known("scan_out_ch", scan_out_ch);

    // data may be unknown only while its valid is low
    if (dec_tx_valid !== 1'b0 && $isunknown(dec_tx_data)) begin
      flag("dec_tx_data with dec_tx_valid high", dec_tx_data);
    end
    if (s_axil_rvalid !== 1'b0 && $isunknown(s_axil_rdata)) begin
      flag("s_axil_rdata with s_axil_rvalid high", s_axil_rdata);
    end
  endfunction

  initial begin
    #(CHECK_FROM + SAMPLE_OFFSET);
    forever begin
      sample_outputs();
      #(SAMPLE_PERIOD);
    end
  end

  // Register accesses through the AXI4-Lite port
  task automatic read_register(logic [11:0] address);
    @(posedge cfg_clk);
    #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do @(posedge cfg_clk); while (s_axil_arready !== 1'b1);
    #0.1;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1) @(posedge cfg_clk);
    $display("%10.3f ns read %03h: %h, response %b", $realtime, address, s_axil_rdata, s_axil_rresp);
    @(posedge cfg_clk);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    @(posedge cfg_clk);
    #0.1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'b1111;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    do @(posedge cfg_clk); while (s_axil_awready !== 1'b1);
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    while (s_axil_bvalid !== 1'b1) @(posedge cfg_clk);
    $display("%10.3f ns write %03h: %h, response %b", $realtime, address, data, s_axil_bresp);
  endtask

  // Report progress every 100 ns
  initial begin
    #(CHECK_FROM);
    forever begin
      #100.0;
      $display("%10.3f ns %s: %0d samples, %0d unknown", $realtime, phase, samples, unknowns);
    end
  end

  // Stop a run that hangs
  initial begin
    #(END_AT + 100.0);
    $error("FOUR-STATE FAIL: time-out at %0.1f ns, phase %s", $realtime, phase);
    $finish;
  end

  // Assert every reset, release them together, then enable the channels
  initial begin
    $display("four-state check of rxpcs_top: resets unknown until %0.1f ns", ASSERT_AT);
    #(ASSERT_AT);
    rst_core_n = 1'b0;
    s_axil_aresetn = 1'b0;
    rst_line_n = '0;
    rst_mac_n = '0;
    phase = "in reset";
    $display("%10.3f ns every reset asserted, checks from %0.1f ns", $realtime, CHECK_FROM);

    #(RELEASE_AT - ASSERT_AT);
    rst_core_n = 1'b1;
    s_axil_aresetn = 1'b1;
    rst_line_n = '1;
    rst_mac_n = '1;
    phase = "after release";
    $display("%10.3f ns every reset released", $realtime);

    #(ACCESS_AT - RELEASE_AT);
    read_register(REG_ID);
    read_register(REG_STATUS);

    // enable every channel, the upper four at 10G
    phase = "after enable";
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(REG_CHANNEL_BASE + 12'(c * REG_CHANNEL_STRIDE) + 12'(REG_CH_CTRL),
                     {20'd0, THRESHOLD_RESET, 6'd0, c >= CHANNELS / 2, 1'b1});
    end
    #(SWITCH_TIME);
    read_register(REG_STATUS);

    if ($realtime < END_AT) begin
      #(END_AT - $realtime);
    end
    $display("%0d samples from %0.1f ns to %0.1f ns, %0d unknown", samples, CHECK_FROM, $realtime, unknowns);
    foreach (unknown_count[key]) begin
      $display("unknown: %s, %0d samples from %0.3f ns to %0.3f ns", key, unknown_count[key], first_unknown[key],
               last_unknown[key]);
    end
    if (unknowns == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
