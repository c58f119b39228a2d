--- a/tb/rxpcs_tb.sv
+++ b/tb/rxpcs_tb.sv
@@ -1345,9 +1345,38 @@
     return codewords - corrupted[c] - return_dropped[c] - framing_lost[c];
   endfunction
 
-  task automatic check_counters(int c, counters_t expected);
+  // Error counters hold at the top of their count, traffic counters wrap
+  localparam int COUNTER_TOP = 65535;
+
+  function automatic int held(int count);
+    return count < COUNTER_TOP ? count : COUNTER_TOP;
+  endfunction
+
+  function automatic int wrapped(int count);
+    return count % (COUNTER_TOP + 1);
+  endfunction
+
+  function automatic counters_t register_view(counters_t counts);
+    counters_t view;
+
+    view.delimiters = wrapped(counts.delimiters);
+    view.burst_ends = wrapped(counts.burst_ends);
+    view.codewords = wrapped(counts.codewords);
+    view.payloads = wrapped(counts.payloads);
+    view.cw_dropped = held(counts.cw_dropped);
+    view.crc_errors = held(counts.crc_errors);
+    view.ret_dropped = held(counts.ret_dropped);
+    view.overflows = held(counts.overflows);
+    view.ret_malformed = held(counts.ret_malformed);
+    return view;
+  endfunction
+
+  // Compare the registers with the events counted since count_from
+  task automatic check_counters(int c, counters_t events);
     counters_t counters;
+    counters_t expected;
 
+    expected = register_view(events);
     read_counters(c, counters);
     if (counters != expected) begin
       fail($sformatf("ch%0d counters: expected %s", c, counters_text(expected)));
@@ -2027,6 +2056,127 @@
     finish_checks();
   endtask
 
+  // Drive an error counter past its top
+  // Each return is one beat with sof and eof for a channel with nothing in flight, which counts once in
+  // RET_MALFORMED, so the counter takes an event in every clk_core cycle while the returns last. An event
+  // reaches the counter a few cycles after its beat, and EVENT_LAG covers that.
+  localparam int SATURATE_CHANNEL = 6;
+  localparam int EVENT_LAG = 8;
+  localparam int STREAM_READS = 12;
+
+  function automatic void queue_returns(int c, int count);
+    for (int k = 0; k < count; k++) begin
+      inserted_beats.push_back('{data: {random.next(), random.next(), random.next(), random.next()},
+                                 channel: 3'(c), sof: 1'b1, eof: 1'b1, due: 0});
+    end
+    malformed[c] += count;
+  endfunction
+
+  // Count the returns driven so far, which are the only beats queued in this phase
+  function automatic int returns_driven(int c);
+    return malformed[c] - inserted_beats.size();
+  endfunction
+
+  task automatic wait_returns();
+    while (inserted_beats.size() > 0) begin
+      @(negedge clk_core);
+    end
+    wait_cycles(EVENT_LAG);
+  endtask
+
+  task automatic expect_malformed(int c, int expected, string what);
+    bit [31:0] data;
+
+    read_register(channel_register(c, REG_CH_RET_MALFORMED), data);
+    if (data != 32'(expected)) begin
+      fail($sformatf("ch%0d RET_MALFORMED %s: expected %0d got %0d", c, what, expected, data));
+    end
+  endtask
+
+  // Read RET_MALFORMED while its events arrive, and bound it by the returns driven before and after
+  task automatic read_counting(int c, ref int reads_at_top);
+    bit [31:0] data;
+    int low;
+    int high;
+
+    low = held(returns_driven(c) - EVENT_LAG);
+    read_register(channel_register(c, REG_CH_RET_MALFORMED), data);
+    high = held(returns_driven(c));
+    if (int'(data) < low || int'(data) > high) begin
+      fail($sformatf("ch%0d RET_MALFORMED read %0d while it counted, expected %0d to %0d", c, data, low, high));
+    end
+    reads_at_top += int'(low == COUNTER_TOP && inserted_beats.size() > 0);
+  endtask
+
+  // Forget the events that a core reset cleared
+  function automatic void clear_tallies();
+    corrupted = '{default: 0};
+    return_dropped = '{default: 0};
+    copies_dropped = '{default: 0};
+    malformed = '{default: 0};
+    framing_lost = '{default: 0};
+    payloads_uncounted = '{default: 0};
+    mac_reset_cuts = '{default: 0};
+  endfunction
+
+  task automatic saturate_counter(int c);
+    int reads_at_top;
+
+    // Count to five below the top, reading on the way
+    note($sformatf("ch%0d: %0d returns for a channel with nothing in flight, one a cycle", c,
+                   COUNTER_TOP - 5 - malformed[c]));
+    queue_returns(c, COUNTER_TOP - 5 - malformed[c]);
+    reads_at_top = 0;
+    while (inserted_beats.size() > 0) begin
+      read_counting(c, reads_at_top);
+      #(6000);
+    end
+    wait_returns();
+    expect_malformed(c, COUNTER_TOP - 5, "five below the top");
+
+    // Step over the top one event at a time
+    for (int k = 0; k < 8; k++) begin
+      queue_returns(c, 1);
+      wait_returns();
+      expect_malformed(c, held(malformed[c]), $sformatf("after %0d events", malformed[c]));
+    end
+    note($sformatf("ch%0d RET_MALFORMED stepped over its top, %0d events", c, malformed[c]));
+
+    // Read at the top while an event arrives in every cycle
+    queue_returns(c, 2000);
+    wait_cycles(2 * EVENT_LAG);
+    reads_at_top = 0;
+    repeat (STREAM_READS) begin
+      read_counting(c, reads_at_top);
+    end
+    if (reads_at_top < STREAM_READS) begin
+      fail($sformatf("only %0d of %0d reads fell among the events", reads_at_top, STREAM_READS));
+    end
+    wait_returns();
+    expect_malformed(c, COUNTER_TOP, $sformatf("after %0d events", malformed[c]));
+    note($sformatf("%0d reads while an event arrived in every cycle", reads_at_top));
+    finish_checks();
+
+    // Clear it with a core reset and count again
+    note($sformatf("rst_core_n low for 100 ns with ch%0d RET_MALFORMED at its top", c));
+    rst_core_n = 1'b0;
+    #(100);
+    rst_core_n = 1'b1;
+    restart_counts($realtime);
+    clear_tallies();
+    wait_status_ready();
+    expect_malformed(c, 0, "after the core reset");
+    queue_returns(c, 3);
+    wait_returns();
+    expect_malformed(c, 3, "after three events since the core reset");
+    finish_checks();
+  endtask
+
+  task automatic test_saturate();
+    bring_up();
+    saturate_counter(SATURATE_CHANNEL);
+  endtask
+
   // Switch the rate of a channel
   // The switch waits until the last payload is out and the next codeword is inside the decoder.
   task automatic switch_rate(int c, bit to_10g, int payloads);
@@ -2775,9 +2925,15 @@
       "reset_mac": test_reset_mac();
       "golden": test_golden();
       "malformed": test_malformed();
+      "saturate": test_saturate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // Run the saturation after the test with +saturate
+    if ($test$plusargs("saturate") && test_name != "saturate") begin
+      saturate_counter(SATURATE_CHANNEL);
+    end
+
     for (int c = 0; c < CHANNELS; c++) begin
       note($sformatf("ch%0d: %0d codewords to the decoder, %0d payloads at the MAC, %0d idle words inside payloads",
                      c, dispatched[c], mac_payloads[c], mac_fill[c]));
@@ -2793,8 +2949,14 @@
 
   // Stop a run that hangs
   initial begin
+    string run;
+
+    // Allow the saturation its 70 us of returns
     if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) begin
       watchdog_ns = 60.0;
+      if ($test$plusargs("saturate") || ($value$plusargs("test=%s", run) && run == "saturate")) begin
+        watchdog_ns += 120.0;
+      end
     end
     watchdog_ns *= 1000.0;
     #(watchdog_ns);
