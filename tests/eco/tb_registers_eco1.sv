// Register block counters
module tb_registers_eco1;

  timeunit 1ns;
  timeprecision 1ps;

  import rxpcs_pkg::*;

  localparam int KINDS = 9;
  localparam int RET_DROPPED = 5;
  localparam int TOP = 65535;
  localparam int ERROR_LIMIT = 20;
  localparam realtime AXI_SETTLE = 0.05;
  localparam int AXI_TIMEOUT = 200;

  // Counter kinds in register order
  localparam string KIND_NAMES[KINDS] = '{"DELIMITERS", "BURST_ENDS", "CODEWORDS", "CW_DROPPED", "CRC_ERRORS",
                                          "RET_DROPPED", "PAYLOADS", "OVERFLOWS", "RET_MALFORMED"};

  function automatic bit holds(int kind);
    return KIND_NAMES[kind] inside {"CW_DROPPED", "CRC_ERRORS", "RET_DROPPED", "OVERFLOWS", "RET_MALFORMED"};
  endfunction

  // Value that a counter shows after count events
  function automatic int shown(int kind, longint count);
    if (holds(kind)) begin
      return count < TOP ? int'(count) : TOP;
    end
    return int'(count % (TOP + 1));
  endfunction

  // Clocks and resets
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic test_mode = 1'b0;
  logic clk_cfg;
  logic cfg_phase;
  logic core_rst_n;
  logic cfg_rst_n;

  always #0.5 clk_core = !clk_core;

  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  clock_divider u_clock_divider (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .clk_cfg    (clk_cfg),
    .cfg_phase  (cfg_phase)
  );

  reset_synchronizer u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (s_axil_aresetn),
    .rst_out_n (cfg_rst_n)
  );

  // AXI4-Lite port
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // Events, one bit a channel and kind
  logic [7:0][KINDS-1:0] pulse = '0;
  logic [7:0] evt_delimiter;
  logic [7:0] evt_burst_end;
  logic [7:0] evt_codeword;
  logic [7:0] evt_cw_dropped;
  logic [7:0] evt_crc_error;
  logic [7:0] evt_ret_dropped;
  logic [7:0] evt_payload;
  logic [7:0] evt_payload_cut = '0;
  logic [7:0] evt_overflow;
  logic [7:0] evt_ret_malformed;
  logic [7:0] cfg_enable;
  logic [7:0] cfg_rate_10g;
  logic [7:0][3:0] cfg_threshold;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_events
    assign evt_delimiter[c] = pulse[c][0];
    assign evt_burst_end[c] = pulse[c][1];
    assign evt_codeword[c] = pulse[c][2];
    assign evt_cw_dropped[c] = pulse[c][3];
    assign evt_crc_error[c] = pulse[c][4];
    assign evt_ret_dropped[c] = pulse[c][5];
    assign evt_payload[c] = pulse[c][6];
    assign evt_overflow[c] = pulse[c][7];
    assign evt_ret_malformed[c] = pulse[c][8];
  end

  axil_registers dut (
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (cfg_rst_n),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .cfg_phase         (cfg_phase),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .mac_ready         (8'hFF),
    .line_ready        (8'hFF),
    .flushing          (8'h00),
    .in_flight         (8'h00),
    .evt_delimiter     (evt_delimiter),
    .evt_burst_end     (evt_burst_end),
    .evt_codeword      (evt_codeword),
    .evt_cw_dropped    (evt_cw_dropped),
    .evt_crc_error     (evt_crc_error),
    .evt_ret_dropped   (evt_ret_dropped),
    .evt_payload       (evt_payload),
    .evt_payload_cut   (evt_payload_cut),
    .evt_overflow      (evt_overflow),
    .evt_ret_malformed (evt_ret_malformed),
    .cfg_enable        (cfg_enable),
    .cfg_rate_10g      (cfg_rate_10g),
    .cfg_threshold     (cfg_threshold)
  );

  // Track the run
  int errors = 0;

  function automatic void fail(string message);
    if (errors >= ERROR_LIMIT) begin
      return;
    end
    errors++;
    $display("ERROR [%10.1f ns] %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%10.1f ns] %s", $realtime, message);
  endfunction

  function automatic string counter_name(int c, int kind);
    return $sformatf("ch%0d %s", c, KIND_NAMES[kind]);
  endfunction

  // Drive the events
  // A counter pulses on every clk_core cycle until it has had its goal. The pulses change on the falling
  // edge, and none are sent while the core reset is in force. RET_DROPPED's second input, the payload
  // buffer's cut, has a goal of its own, and its events count with those of the first.
  longint goal[CHANNELS][KINDS];
  longint sent[CHANNELS][KINDS];
  longint cut_goal[CHANNELS];
  longint cut_sent[CHANNELS];

  always @(negedge clk_core) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < KINDS; k++) begin
        pulse[c][k] = core_rst_n === 1'b1 && sent[c][k] < goal[c][k];
        sent[c][k] += longint'(pulse[c][k]);
      end
      evt_payload_cut[c] = core_rst_n === 1'b1 && cut_sent[c] < cut_goal[c];
      cut_sent[c] += longint'(evt_payload_cut[c]);
    end
  end

  function automatic void add_events(int c, int kind, longint count);
    goal[c][kind] = sent[c][kind] + count;
  endfunction

  function automatic void add_cuts(int c, longint count);
    cut_goal[c] = cut_sent[c] + count;
  endfunction

  function automatic longint events(int c, int kind);
    return sent[c][kind] + (kind == RET_DROPPED ? cut_sent[c] : 0);
  endfunction

  function automatic bit busy();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < KINDS; k++) begin
        if (sent[c][k] < goal[c][k]) begin
          return 1'b1;
        end
      end
      if (cut_sent[c] < cut_goal[c]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_events();
    while (busy()) begin
      @(negedge clk_core);
    end
    repeat (4) @(negedge clk_core);
  endtask

  // Read one register
  // A kind of 0 or more gives counter (c, kind) one event in the clk_core cycle in which the read samples
  // it. The address is taken at the cfg_clk edge after arready is seen, and the sample follows one
  // clk_core cycle later, so the event goes out at the falling edge between the two.
  task automatic axi_read(bit [11:0] address, output bit [31:0] data, input int c = 0, input int kind = -1);
    int waited;

    @(negedge clk_cfg);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      #(AXI_SETTLE);
      if (s_axil_arready === 1'b1) begin
        if (kind >= 0) begin
          @(posedge clk_cfg);
          add_events(c, kind, 1);
        end
        @(negedge clk_cfg);
        break;
      end
      @(negedge clk_cfg);
      if (++waited == AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h: no arready", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    forever begin
      #(AXI_SETTLE);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) begin
          fail($sformatf("read 0x%03h: response %b", address, s_axil_rresp));
        end
        @(negedge clk_cfg);
        break;
      end
      @(negedge clk_cfg);
      if (++waited == AXI_TIMEOUT) begin
        fail($sformatf("read 0x%03h: no rvalid", address));
        break;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  function automatic bit [11:0] counter_address(int c, int kind);
    return REG_CHANNEL_BASE + 12'(c * REG_CHANNEL_STRIDE) + 12'(4 * (kind + 1));
  endfunction

  task automatic read_counter(int c, int kind, output int value, input bit event_at_sample = 1'b0);
    bit [31:0] data;

    axi_read(counter_address(c, kind), data, c, event_at_sample ? kind : -1);
    value = int'(data);
  endtask

  task automatic expect_counter(int c, int kind, int expected, string when, bit event_at_sample = 1'b0);
    int value;

    read_counter(c, kind, value, event_at_sample);
    if (value != expected) begin
      fail($sformatf("%s %s: expected %0d got %0d", counter_name(c, kind), when, expected, value));
    end
  endtask

  task automatic expect_all(string when);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < KINDS; k++) begin
        expect_counter(c, k, shown(k, events(c, k)), when);
      end
    end
  endtask

  // Read a counter while its events arrive
  // The value must be what some count between the events sent before and after the read shows.
  task automatic read_counting(int c, int kind, ref int reads);
    longint least;
    int value;
    bit found;

    least = events(c, kind) - 1;
    read_counter(c, kind, value);
    found = 1'b0;
    for (longint count = least; count <= events(c, kind); count++) begin
      found |= value == shown(kind, count);
    end
    if (!found) begin
      fail($sformatf("%s read %0d while it counted, between %0d and %0d events", counter_name(c, kind), value,
                     least, events(c, kind)));
    end
    reads++;
  endtask

  // Reset the core domain
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    sent = '{default: 0};
    goal = '{default: 0};
    cut_sent = '{default: 0};
    cut_goal = '{default: 0};
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
  endtask

  // Run
  initial begin
    int reads;
    int value;

    goal = '{default: 0};
    sent = '{default: 0};
    cut_goal = '{default: 0};
    cut_sent = '{default: 0};
    #(20);
    rst_core_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (20) @(negedge clk_core);
    expect_all("after reset");

    // Take every counter to 65,534, reading some on the way
    note("every counter of every channel: 65,534 events, one a cycle");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < KINDS; k++) begin
        add_events(c, k, TOP - 1);
      end
    end
    reads = 0;
    while (busy()) begin
      read_counting(reads % CHANNELS, (reads * 5) % KINDS, reads);
      #(2500);
    end
    wait_events();
    note($sformatf("%0d reads while every counter counted", reads));
    expect_all("at 65,534");

    // Step each counter over the top, with an event in the cycle of each read
    note("each counter: an event at the sample of a read, at 65,534 and at 65,535");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < KINDS; k++) begin
        expect_counter(c, k, TOP - 1, "read with the event that takes it to 65,535", 1'b1);
        expect_counter(c, k, TOP, "after 65,535 events");
        expect_counter(c, k, TOP, "read with an event at 65,535", 1'b1);
        expect_counter(c, k, shown(k, TOP + 1), "after 65,536 events");
      end
    end
    expect_all("after 65,536 events each");

    // Keep counting past the top, reading all the while
    note("every counter: 1 to 72 more events, one a cycle");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < KINDS; k++) begin
        add_events(c, k, 1 + KINDS * c + k);
      end
    end
    reads = 0;
    while (busy()) begin
      read_counting(7 - reads % CHANNELS, (reads * 7) % KINDS, reads);
    end
    wait_events();
    note($sformatf("%0d reads while the counters counted", reads));
    expect_all("past the top");

    // Clear them all with a core reset and count again
    note("core reset with every error counter at 65,535");
    core_reset();
    expect_all("after the core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < KINDS; k++) begin
        add_events(c, k, 1 + (c + k) % 5);
      end
    end
    wait_events();
    expect_all("after the core reset and 1 to 5 events");

    // Give RET_DROPPED both inputs in one cycle, at low counts and at its top
    note("RET_DROPPED: a drop and a cut in one cycle, from low counts up to 65,535");
    for (int c = 0; c < CHANNELS; c++) begin
      add_events(c, RET_DROPPED, 1 + c);
      add_cuts(c, 1 + c + c % 2);
    end
    wait_events();
    expect_all("after drops and cuts in the same cycles");
    for (int c = 0; c < CHANNELS; c++) begin
      add_events(c, RET_DROPPED, TOP - 3 - events(c, RET_DROPPED) + c % 2);
    end
    wait_events();
    expect_all("with RET_DROPPED at 65,532 and 65,533");
    for (int c = 0; c < CHANNELS; c++) begin
      add_events(c, RET_DROPPED, 1);
      add_cuts(c, 1);
    end
    wait_events();
    expect_all("with RET_DROPPED at 65,534 and 65,535");
    for (int c = 0; c < CHANNELS; c++) begin
      add_events(c, RET_DROPPED, 1);
      add_cuts(c, 1);
    end
    wait_events();
    expect_all("after a drop and a cut at 65,534 and at 65,535");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(300_000);
    $display("BENCH FAIL: watchdog after 300 us");
    $finish;
  end

endmodule
