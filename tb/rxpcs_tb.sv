// Top-level testbench
module rxpcs_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import rxpcs_pkg::*;
  import rxpcs_tb_pkg::*;

  localparam real L25_PERIOD_NS = 1.241212;
  localparam real L10_PERIOD_NS = 3.10303;
  localparam real M25_PERIOD_NS = 2.56;
  localparam real M10_PERIOD_NS = 6.4;
  localparam int ERROR_LIMIT = 20;

  // Declare clocks and resets
  logic clk_core = 1'b0;
  logic clk_l25 = 1'b0;
  logic clk_l10 = 1'b0;
  logic clk_m25 = 1'b0;
  logic clk_m10 = 1'b0;
  logic cfg_clk;
  logic rst_core_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in_top = '0;
  logic [3:0] scan_out_top;

  // Declare the AXI4-Lite port
  logic s_axil_aresetn = 1'b1;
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

  // Declare the decoder port
  logic [255:0] dec_tx_data;
  logic [2:0] dec_tx_chan;
  logic dec_tx_sof;
  logic dec_tx_eof;
  logic dec_tx_valid;
  logic dec_tx_ready = 1'b0;
  logic [255:0] dec_rx_data = '0;
  logic [2:0] dec_rx_chan = '0;
  logic dec_rx_sof = 1'b0;
  logic dec_rx_eof = 1'b0;
  logic dec_rx_valid = 1'b0;
  logic dec_rx_ready;

  // Declare the channel ports
  logic [255:0] serdes_rxd;
  logic [511:0] mac_rxd;
  logic [63:0] mac_rxc;
  logic [7:0] rst_line_n = '1;
  logic [7:0] rst_mac_n = '1;
  logic [23:0] scan_in_ch = '0;
  logic [23:0] scan_out_ch;

  rxpcs_top dut (.*);

  // Track the run
  string test_name;
  real core_period_ns = 0.0;
  int errors = 0;
  bit [63:0] seed = 0;
  random_source random;

  function automatic void fail(string message);
    if (errors >= ERROR_LIMIT) begin
      return;
    end
    errors++;
    $display("ERROR [%10.1f ns] %s: %s", $realtime, test_name, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %s: %0d errors, stopping", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%10.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Generate the clocks
  // A run may change the clk_core period for a while, or hold the line and MAC clocks high, which they
  // reach at their next edge.
  real core_nominal_ns = 0.0;
  bit line_mac_hold = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    core_nominal_ns = core_period_ns;
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  // Start each asynchronous clock at its own phase, so that their edges do not line up at first
  initial begin
    #0.311;
    forever begin
      #(L25_PERIOD_NS / 2.0);
      if (!line_mac_hold || !clk_l25) begin
        clk_l25 = ~clk_l25;
      end
    end
  end

  initial begin
    #0.737;
    forever begin
      #(L10_PERIOD_NS / 2.0);
      if (!line_mac_hold || !clk_l10) begin
        clk_l10 = ~clk_l10;
      end
    end
  end

  initial begin
    #0.453;
    forever begin
      #(M25_PERIOD_NS / 2.0);
      if (!line_mac_hold || !clk_m25) begin
        clk_m25 = ~clk_m25;
      end
    end
  end

  initial begin
    #1.129;
    forever begin
      #(M10_PERIOD_NS / 2.0);
      if (!line_mac_hold || !clk_m10) begin
        clk_m10 = ~clk_m10;
      end
    end
  end

  // Mirror the channel configuration
  bit line_rate_10g[CHANNELS] = '{default: 0};
  bit mac_rate_10g[CHANNELS] = '{default: 0};
  int threshold[CHANNELS] = '{default: 0};
  int line_threshold[CHANNELS] = '{default: THRESHOLD_RESET};

  // Drive the lines
  channel_source source[CHANNELS];
  line_stream line[CHANNELS];
  logic [31:0] serdes_word[CHANNELS];

  // Record bursts that the design must find
  codeword sent[CHANNELS][$];
  codeword burst_first[CHANNELS][$];
  codeword burst_last[CHANNELS][$];
  bit burst_ended[CHANNELS][$];
  bit enabled[CHANNELS] = '{default: 0};
  realtime count_from[CHANNELS] = '{default: 0};

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      line[c] = new();
      serdes_word[c] = 32'h5555_5555;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_line
    assign serdes_rxd[32*c +: 32] = serdes_word[c];

    // Change the word on the falling edge, half a period away from the sampling edge
    // In test mode every line runs on clk_core.
    always begin
      if (test_mode) begin
        @(negedge clk_core);
      end else if (line_rate_10g[c]) begin
        @(negedge clk_l10 or posedge test_mode);
      end else begin
        @(negedge clk_l25 or posedge test_mode);
      end
      serdes_word[c] = line[c].next_word($realtime);
    end
  end

  // Build expected traffic
  codeword ingress_expected[CHANNELS][$];
  codeword mac_expected[CHANNELS][$];
  bit ingress_skip_ok[CHANNELS] = '{default: 0};

  // Queue one burst on a line
  // With a tail, each codeword carries a clean start delimiter in its parity, ending that many bits
  // before the codeword or, with a negative tail, running on into what follows. A chained burst stops right after its end delimiter, so the offset of
  // the next burst is then its gap in bits.
  task automatic send_burst(int c, int count, int offset = -1, int start_errors = 0, int end_errors = 0,
                            int preamble_words = -1, int tail = -1, bit chained = 1'b0);
    codeword cw;
    bit found;
    bit ended;
    bit [63:0] flips;
    int tries;

    if (offset < 0) begin
      offset = random.below(SERDES_WIDTH);
    end
    if (preamble_words < 0) begin
      preamble_words = random.between(1, 3);
    end
    found = enabled[c] && start_errors <= line_threshold[c];
    ended = found && end_errors <= line_threshold[c];

    line[c].put_idle(SERDES_WIDTH * preamble_words + offset);

    // Draw the errors again where a window that begins earlier on the idle line would match first
    flips = delimiter_flips(random, start_errors);
    tries = 0;
    while (found && earlier_start_distance(START_DELIMITER ^ flips, 1'(line[c].fill)) <= line_threshold[c]) begin
      if (++tries == 100) begin
        fail($sformatf("ch%0d: no start delimiter with %0d errors stands clear of the idle line", c, start_errors));
        break;
      end
      flips = delimiter_flips(random, start_errors);
    end
    line[c].put_delimiter(START_DELIMITER, flips);
    for (int k = 0; k < count; k++) begin
      cw = source[c].next_codeword();
      if (tail >= 0) begin
        cw.embed(START_DELIMITER, tail);
      end
      line[c].put_codeword(cw);
      if (found) begin
        ingress_expected[c].push_back(cw);
        sent[c].push_back(cw);
        if (k == 0) begin
          burst_first[c].push_back(cw);
        end
      end
    end
    line[c].put_delimiter(END_DELIMITER, delimiter_flips(random, end_errors));
    if (!chained) begin
      line[c].finish_word();
    end
    if (found) begin
      burst_last[c].push_back(cw);
      burst_ended[c].push_back(ended);
    end
  endtask

  // Cut a line in mid-burst
  function automatic void cut_line(int c);
    line[c].clear();
    for (int k = 0; k < sent[c].size(); k++) begin
      if (sent[c][k].line_end < 0.0) begin
        sent[c][k].fate = sent[c][k].line_start < 0.0 ? LOST : BUFFER_DROP;
      end
    end
    for (int k = 0; k < burst_last[c].size(); k++) begin
      if (burst_last[c][k].line_end < 0.0) begin
        burst_ended[c][k] = 1'b0;
      end
    end
    for (int k = ingress_expected[c].size() - 1; k >= 0; k--) begin
      if (ingress_expected[c][k].fate != RECEIVED) begin
        ingress_expected[c].delete(k);
      end
    end
  endfunction

  // Send a burst whose end delimiter is missed
  // The aligner then takes that delimiter and the idle line after it as one more codeword, which fails
  // its CRC, and the clean end delimiter after it ends the burst.
  task automatic send_burst_missed_end(int c, int offset, bit [63:0] flips);
    codeword cw;
    codeword filler;
    line_receiver assembler;

    line[c].put_idle(SERDES_WIDTH + offset);
    line[c].put_delimiter(START_DELIMITER, '0);
    cw = source[c].next_codeword();
    line[c].put_codeword(cw);

    assembler = new(0);
    for (int k = 0; k < CODEWORD_BITS; k++) begin
      assembler.bits.push_back(k < 64 ? END_DELIMITER[k] ^ flips[k] : k % 2 == 0);
    end
    filler = assembler.take_codeword(0);
    filler.channel = c;
    filler.number = source[c].count++;
    line[c].put_codeword(filler);
    line[c].put_delimiter(END_DELIMITER, '0);
    line[c].finish_word();

    ingress_expected[c].push_back(cw);
    ingress_expected[c].push_back(filler);
    sent[c].push_back(cw);
    sent[c].push_back(filler);
    burst_first[c].push_back(cw);
    burst_last[c].push_back(filler);
    burst_ended[c].push_back(1'b1);
  endtask

  function automatic bit line_idle(int c);
    return line[c].size() == 0;
  endfunction

  // Model the decoder
  typedef struct {
    bit [255:0] data;
    bit [2:0] channel;
    bit sof;
    bit eof;
    longint due;
  } decoder_beat_t;

  typedef enum {
    READY_ALWAYS,
    READY_STRETCH,
    READY_RANDOM
  } ready_mode_t;

  longint core_cycle = 0;
  int core_reset_cycles = 0;
  int core_run_cycles = 0;
  int latency = 150;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_low_cycles = 300;
  int ready_high_cycles = 400;
  int ready_percent = 80;
  int ready_phase = 0;
  longint ready_hold_until = 0;
  bit decoder_on = 0;

  decoder_beat_t decoder_beats[$];
  codeword decoder_codewords[$];
  codeword tx_codeword;
  int tx_index = 0;
  bit tx_open = 0;
  bit tx_held = 0;
  logic [260:0] tx_held_value = '0;
  int in_flight = 0;
  int in_flight_peak = 0;
  int channel_in_flight[CHANNELS] = '{default: 0};
  int dispatched[CHANNELS] = '{default: 0};
  int returned[CHANNELS] = '{default: 0};
  longint ready_since_grant[CHANNELS] = '{default: 0};
  bit grant_rate_10g[CHANNELS] = '{default: 0};

  codeword rx_codeword;
  codeword rx_previous;
  int rx_index = 0;
  bit rx_corrupt = 0;

  // List codewords to corrupt on return
  int corrupt_channel[$];
  int corrupt_number[$];
  int corrupt_beat[$];
  int corrupt_bit[$];
  int corrupted[CHANNELS] = '{default: 0};

  // List codewords that must return while flushing
  int drop_channel[$];
  int drop_number[$];
  int return_dropped[CHANNELS] = '{default: 0};

  // List codewords to return with wrong framing
  // other is the channel of the beats that an order adds, and beat the beat where it acts.
  typedef enum {
    FRAME_EOF,
    FRAME_EOF_STRAY,
    FRAME_LONG,
    FRAME_CUT,
    FRAME_STRAY,
    FRAME_EXTRA,
    FRAME_CHANNEL
  } framing_t;

  typedef struct {
    int channel;
    int number;
    framing_t kind;
    int beat;
    int other;
  } framing_order_t;

  framing_order_t framing_orders[$];
  framing_order_t rx_order;
  bit rx_ordered = 0;
  bit rx_pause = 0;
  decoder_beat_t inserted_beats[$];
  int malformed[CHANNELS] = '{default: 0};
  int framing_lost[CHANNELS] = '{default: 0};
  int copies_dropped[CHANNELS] = '{default: 0};

  // Measure load between two grants of channel 0
  longint tx_beats = 0;
  int load_start_grant = 2;
  int load_grants = 6;
  longint load_start_cycle = 0;
  longint load_start_beats = 0;
  real load_pct = -1.0;
  realtime load_start_time = 0.0;
  realtime load_end_time = 0.0;

  function automatic bit next_ready();
    if (core_cycle < ready_hold_until) begin
      return 1'b0;
    end
    case (ready_mode)
      READY_STRETCH: begin
        ready_phase = (ready_phase + 1) % (ready_low_cycles + ready_high_cycles);
        return ready_phase >= ready_low_cycles;
      end
      READY_RANDOM: return random.chance(ready_percent);
      default: return 1'b1;
    endcase
  endfunction

  function automatic int find_codeword(codeword queue[$], int beat, bit [255:0] data);
    foreach (queue[k]) begin
      if (queue[k].beat(beat) == data) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Check the round robin of the grants
  // A channel is surely eligible when a whole codeword of it has been off the line long enough to be
  // stored, its shadow has run out, its MAC side has been ready with nothing in flight for a while, and
  // it has room in flight. Only its own grant, a MAC reset or a rate change takes that away. A grant
  // follows the read of the codeword before it, which ends only after beat 50 of that codeword has
  // passed dec_tx, so every channel surely eligible then and still now must come first. A grant that
  // shows up soon after a flush may have been made before the flush, so the channel counts as flushing
  // again until that codeword has returned.
  localparam int ROUND_ROBIN_BEAT = 50;
  localparam int MAC_QUIET_CYCLES = 200;
  localparam int FLUSH_GUARD_CYCLES = 2000;

  int rr_last = CHANNELS - 1;
  bit [CHANNELS-1:0] rr_waiting = '0;
  int rr_grants = 0;
  int rr_contested = 0;
  int rr_granted[CHANNELS] = '{default: 0};
  int grant_order[$];
  int mac_quiet[CHANNELS] = '{default: 0};
  bit mac_flush_pending[CHANNELS] = '{default: 1};
  bit mac_rate_seen[CHANNELS] = '{default: 0};

  function automatic bit surely_eligible(int c);
    realtime margin;
    int drain;

    if (core_run_cycles < 50 || ingress_skip_ok[c] || mac_quiet[c] < MAC_QUIET_CYCLES
        || channel_in_flight[c] > MAX_IN_FLIGHT - 3 || ingress_expected[c].size() == 0) begin
      return 1'b0;
    end
    if (rr_granted[c] > 0) begin
      drain = grant_rate_10g[c] ? DRAIN_CYCLES_10G : DRAIN_CYCLES_25G;
      if (ready_since_grant[c] < drain + 4) begin
        return 1'b0;
      end
    end
    margin = 40.0 * (line_rate_10g[c] ? L10_PERIOD_NS : L25_PERIOD_NS) + 20.0 * core_period_ns;
    return ingress_expected[c][0].line_end >= 0.0 && $realtime - ingress_expected[c][0].line_end > margin;
  endfunction

  function automatic void check_round_robin(int granted);
    int c;

    rr_grants++;
    grant_order.push_back(granted);
    if ((rr_waiting & ~(8'(1) << granted)) != 0) begin
      rr_contested++;
    end
    for (int step = 1; step < CHANNELS; step++) begin
      c = (rr_last + step) % CHANNELS;
      if (c == granted) begin
        break;
      end
      if (rr_waiting[c] && surely_eligible(c)) begin
        fail($sformatf("round robin: ch%0d granted after ch%0d while ch%0d was eligible", granted, rr_last, c));
      end
    end
    rr_last = granted;
    rr_waiting = '0;
    rr_granted[granted]++;
    if (mac_quiet[granted] < FLUSH_GUARD_CYCLES) begin
      mac_flush_pending[granted] = 1'b1;
    end
  endfunction

  // Count the words that a slow clk_core lost from a codeword
  // A write into the full ingress FIFO is lost. The codeword buffer then writes the pair of a lost even
  // word with the even word before it, which waits in its register, and leaves the pair of a lost odd
  // word unwritten. The losses are never next to each other, so each beat tells which word it lost. Only
  // the blocks cross the FIFO while the core is slow.
  bit [127:0] kept_even;

  function automatic void check_slow_core_beat(bit [255:0] data);
    bit [127:0] even;
    bit [127:0] odd;

    even = tx_codeword.word(2 * tx_index);
    odd = tx_codeword.word(2 * tx_index + 1);
    if (tx_index == 0 || tx_index >= PAYLOAD_ROWS) begin
      if (data != {odd, even}) begin
        fail($sformatf("dec_tx: beat %0d of %s: expected %h got %h", tx_index, tx_codeword.name(), {odd, even},
                       data));
      end
    end else if (data[255:128] != odd) begin
      tx_codeword.words_lost++;
      kept_even = even;
    end else if (data[127:0] == even) begin
      kept_even = even;
    end else if (tx_index > 1 && data[127:0] == kept_even) begin
      tx_codeword.words_lost++;
    end else begin
      fail($sformatf("dec_tx: beat %0d of %s holds neither its even word nor the one before", tx_index,
                     tx_codeword.name()));
    end
  endfunction

  // Check a beat taken from dec_tx
  function automatic void take_beat(bit [255:0] data, int c, bit sof, bit eof);
    int position;
    int drain;

    tx_beats++;
    if (sof) begin
      check_round_robin(c);
      if (tx_open) begin
        fail($sformatf("dec_tx: sof for channel %0d inside a codeword of %s", c, tx_codeword.name()));
      end
      position = find_codeword(ingress_expected[c], 0, data);
      if (position < 0) begin
        fail($sformatf("dec_tx: channel %0d codeword that was never sent (beat 0 %h)", c, data));
        tx_open = 1'b0;
        return;
      end
      if (position > 0 && !ingress_skip_ok[c]) begin
        fail($sformatf("dec_tx: channel %0d skipped %0d codewords, first %s", c, position,
                       ingress_expected[c][0].name()));
      end
      repeat (position) begin
        ingress_expected[c][0].fate = BUFFER_DROP;
        note($sformatf("%s dropped at the codeword buffer", ingress_expected[c][0].name()));
        void'(ingress_expected[c].pop_front());
      end
      tx_codeword = ingress_expected[c].pop_front();
      tx_index = 0;
      tx_open = 1'b1;

      // Check the spacing of grants
      drain = grant_rate_10g[c] ? DRAIN_CYCLES_10G : DRAIN_CYCLES_25G;
      if (dispatched[c] > 0 && grant_rate_10g[c] == line_rate_10g[c] && ready_since_grant[c] < drain - 8) begin
        fail($sformatf("dec_tx: channel %0d granted after %0d ready cycles, drain is %0d", c,
                       ready_since_grant[c], drain));
      end
      ready_since_grant[c] = 0;
      grant_rate_10g[c] = line_rate_10g[c];
      dispatched[c]++;
      in_flight++;
      if (in_flight > in_flight_peak) begin
        in_flight_peak = in_flight;
      end
      channel_in_flight[c]++;
      if (channel_in_flight[c] > MAX_IN_FLIGHT) begin
        fail($sformatf("dec_tx: channel %0d has %0d codewords inside the decoder, limit %0d", c,
                       channel_in_flight[c], MAX_IN_FLIGHT));
      end
      decoder_codewords.push_back(tx_codeword);

      // Open or close the load window
      if (c == 0 && dispatched[0] == load_start_grant) begin
        load_start_cycle = core_cycle;
        load_start_beats = tx_beats - 1;
        load_start_time = $realtime;
      end
      if (c == 0 && dispatched[0] == load_start_grant + load_grants) begin
        load_pct = 100.0 * real'(tx_beats - 1 - load_start_beats) / real'(core_cycle - load_start_cycle);
        load_end_time = $realtime;
      end
    end

    if (!tx_open) begin
      fail($sformatf("dec_tx: beat for channel %0d outside a codeword", c));
      return;
    end
    if (c != tx_codeword.channel) begin
      fail($sformatf("dec_tx: beat %0d of %s tagged channel %0d", tx_index, tx_codeword.name(), c));
    end
    if (tx_codeword.slow_core) begin
      check_slow_core_beat(data);
    end else if (data != tx_codeword.beat(tx_index)) begin
      fail($sformatf("dec_tx: beat %0d of %s: expected %h got %h", tx_index, tx_codeword.name(),
                     tx_codeword.beat(tx_index), data));
    end
    if (eof != (tx_index == CODEWORD_BEATS - 1)) begin
      fail($sformatf("dec_tx: eof %0b on beat %0d of %s", eof, tx_index, tx_codeword.name()));
    end
    if (tx_index == ROUND_ROBIN_BEAT) begin
      for (int other = 0; other < CHANNELS; other++) begin
        rr_waiting[other] = other != c && surely_eligible(other);
      end
    end
    tx_index++;
    if (eof || tx_index == CODEWORD_BEATS) begin
      tx_open = 1'b0;
    end
  endfunction

  // Find the framing order of a returned codeword
  function automatic bit find_order(codeword cw, output framing_order_t order);
    foreach (framing_orders[k]) begin
      if (framing_orders[k].channel == cw.channel && framing_orders[k].number == cw.number) begin
        order = framing_orders[k];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string order_text(framing_order_t order);
    case (order.kind)
      FRAME_EOF: return $sformatf("eof on beat %0d and no beat after it", order.beat);
      FRAME_EOF_STRAY: return $sformatf("eof on beat %0d and the beats after it, a cycle later", order.beat);
      FRAME_LONG: return $sformatf("no eof on beat 66 and %0d beats after it for the next channel", order.beat);
      FRAME_CUT: return $sformatf("a sof for ch%0d in place of beat %0d", order.other, order.beat);
      default: return order.kind.name();
    endcase
  endfunction

  // Queue a codeword copied from an earlier one, for a channel with nothing in flight
  // The copy ends with eof on beat last, and its beats after the sof carry other channel tags, which
  // must be ignored. While the channel flushes, the copy counts in RET_DROPPED instead.
  function automatic void insert_codeword(int c, int last);
    if (rx_previous == null) begin
      fail("no earlier codeword to copy");
      return;
    end
    if (channel_in_flight[c] != 0 || ingress_expected[c].size() != 0) begin
      fail($sformatf("ch%0d has codewords on the way, so a codeword for it is not unexpected", c));
    end
    for (int k = 0; k <= last; k++) begin
      inserted_beats.push_back('{data: rx_previous.beat(k), channel: 3'((c + k) % CHANNELS), sof: k == 0,
                                 eof: k == last, due: 0});
    end
    if (rst_mac_n[c] === 1'b0) begin
      copies_dropped[c]++;
      note($sformatf("a copy of %s returns for ch%0d, which flushes", rx_previous.name(), c));
    end else begin
      malformed[c]++;
      note($sformatf("a copy of %s returns for ch%0d with %0d beats, and ch%0d has nothing in flight",
                     rx_previous.name(), c, last + 1, c));
    end
  endfunction

  // Queue stray beats, the first tagged c
  function automatic void insert_strays(int c, int count);
    for (int k = 0; k < count; k++) begin
      inserted_beats.push_back('{data: {random.next(), random.next(), random.next(), random.next()},
                                 channel: 3'((c + k) % CHANNELS), sof: 1'b0, eof: k == 1, due: 0});
    end
    malformed[c]++;
    note($sformatf("%0d stray beats, the first for ch%0d", count, c));
  endfunction

  // Bring a codeword's fate and its framing order together at its sof
  function automatic void start_return();
    bit dropped;
    bit lost;
    int c;

    rx_previous = rx_codeword;
    rx_codeword = decoder_codewords.pop_front();
    c = rx_codeword.channel;
    rx_index = 0;
    rx_corrupt = 1'b0;
    dropped = 1'b0;
    foreach (corrupt_channel[k]) begin
      rx_corrupt |= corrupt_channel[k] == c && corrupt_number[k] == rx_codeword.number;
    end
    foreach (drop_channel[k]) begin
      dropped |= drop_channel[k] == c && drop_number[k] == rx_codeword.number;
    end
    rx_ordered = find_order(rx_codeword, rx_order);
    lost = rx_ordered && rx_order.beat < PAYLOAD_ROWS
           && rx_order.kind inside {FRAME_EOF, FRAME_EOF_STRAY, FRAME_CUT};

    if (dropped) begin
      return_dropped[c]++;
      note($sformatf("%s returns while its channel flushes", rx_codeword.name()));
    end else if (lost) begin
      framing_lost[c]++;
      note($sformatf("%s ends before its check: %s", rx_codeword.name(), order_text(rx_order)));
    end else if (rx_corrupt || rx_codeword.words_lost > 0
                 || crc_of(rx_codeword.headers, rx_codeword.scrambled) != rx_codeword.crc) begin
      corrupted[c]++;
      note($sformatf("%s returns with a CRC error", rx_codeword.name()));
    end else begin
      mac_expected[c].push_back(rx_codeword);
    end
    if (rx_ordered && !(rx_order.kind inside {FRAME_STRAY, FRAME_EXTRA, FRAME_CHANNEL})) begin
      malformed[c]++;
      if (!lost) begin
        note($sformatf("%s returns with %s", rx_codeword.name(), order_text(rx_order)));
      end
    end
    returned[c]++;
    channel_in_flight[c]--;
    in_flight--;
  endfunction

  // Take a beat of the decoder's own, as its codeword's order makes it; 0 when it is left out
  function automatic bit take_return(decoder_beat_t beat);
    int index;

    if (beat.sof) begin
      start_return();
    end
    index = rx_index++;
    if (rx_corrupt) begin
      foreach (corrupt_channel[k]) begin
        if (corrupt_channel[k] == rx_codeword.channel && corrupt_number[k] == rx_codeword.number
            && corrupt_beat[k] == index) begin
          beat.data[corrupt_bit[k]] = !beat.data[corrupt_bit[k]];
        end
      end
    end

    if (rx_ordered) begin
      case (rx_order.kind)
        FRAME_EOF: begin
          if (index > rx_order.beat) begin
            return 1'b0;
          end
          beat.eof = index == rx_order.beat;
        end
        FRAME_EOF_STRAY: begin
          beat.eof |= index == rx_order.beat;
          rx_pause = index == rx_order.beat;
        end
        FRAME_LONG: begin
          if (index == CODEWORD_BEATS - 1) begin
            beat.eof = 1'b0;
            for (int k = 1; k <= rx_order.beat; k++) begin
              inserted_beats.push_back('{data: beat.data, channel: beat.channel + 3'd1, sof: 1'b0,
                                         eof: k == rx_order.beat, due: 0});
            end
          end
        end
        FRAME_CUT: begin
          if (index >= rx_order.beat) begin
            return 1'b0;
          end
          if (index == rx_order.beat - 1) begin
            insert_codeword(rx_order.other, CODEWORD_BEATS - 1);
          end
        end
        FRAME_STRAY: begin
          if (index == CODEWORD_BEATS - 1) begin
            insert_strays(rx_order.other, rx_order.beat);
          end
        end
        FRAME_EXTRA: begin
          if (index == CODEWORD_BEATS - 1) begin
            insert_codeword(rx_order.other, rx_order.beat);
          end
        end
        FRAME_CHANNEL: begin
          if (index > 0) begin
            beat.channel = 3'(rx_order.other);
          end
        end
        default: begin
        end
      endcase
    end
    drive_beat(beat);
    return 1'b1;
  endfunction

  function automatic void drive_beat(decoder_beat_t beat);
    dec_rx_data = beat.data;
    dec_rx_chan = beat.channel;
    dec_rx_sof = beat.sof;
    dec_rx_eof = beat.eof;
    dec_rx_valid = 1'b1;
  endfunction

  // Return the next beat: an inserted one first, else the decoder's own once it is due
  function automatic void return_next_beat();
    if (rx_pause) begin
      rx_pause = 1'b0;
      return;
    end
    if (inserted_beats.size() > 0) begin
      drive_beat(inserted_beats.pop_front());
      return;
    end
    while (decoder_beats.size() > 0 && decoder_beats[0].due <= core_cycle) begin
      if (take_return(decoder_beats.pop_front())) begin
        return;
      end
    end
  endfunction

  // Empty the decoder with the core reset
  function automatic void decoder_reset();
    rr_last = CHANNELS - 1;
    rr_waiting = '0;
    rr_granted = '{default: 0};
    decoder_beats.delete();
    decoder_codewords.delete();
    tx_open = 1'b0;
    tx_held = 1'b0;
    in_flight = 0;
    channel_in_flight = '{default: 0};
    rx_corrupt = 1'b0;
    rx_ordered = 1'b0;
    rx_pause = 1'b0;
    inserted_beats.delete();
  endfunction

  // Step the decoder port on each falling edge
  always @(negedge clk_core) begin
    bit ready;

    core_cycle++;
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    core_run_cycles = rst_core_n ? core_run_cycles + 1 : 0;
    for (int c = 0; c < CHANNELS; c++) begin
      ready_since_grant[c] += longint'(dec_tx_ready === 1'b1);
    end

    // Follow each channel's MAC side for the round robin check
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst_mac_n[c] !== 1'b1 || mac_rate_10g[c] != mac_rate_seen[c] || !rst_core_n || test_mode) begin
        mac_flush_pending[c] = 1'b1;
        mac_rate_seen[c] = mac_rate_10g[c];
      end else if (mac_flush_pending[c] && channel_in_flight[c] == 0 && !(tx_open && tx_codeword.channel == c)) begin
        mac_flush_pending[c] = 1'b0;
      end
      mac_quiet[c] = mac_flush_pending[c] ? 0 : mac_quiet[c] + 1;
    end

    // Check both directions in reset
    if (core_reset_cycles > 3 && (dec_tx_valid !== 1'b0 || dec_rx_ready !== 1'b0)) begin
      fail($sformatf("dec_tx_valid %b dec_rx_ready %b while the core is in reset", dec_tx_valid, dec_rx_ready));
    end
    if (decoder_on && core_run_cycles > 8 && dec_rx_ready !== 1'b1) begin
      fail("dec_rx_ready low outside the core reset");
    end

    if (!rst_core_n) begin
      decoder_reset();
      dec_tx_ready = 1'b0;
      dec_rx_valid = 1'b0;
    end else begin
      // Take a beat that moves on the next rising edge
      if (decoder_on) begin
        if (tx_held && (dec_tx_valid !== 1'b1 || {dec_tx_data, dec_tx_chan, dec_tx_sof, dec_tx_eof} !== tx_held_value)) begin
          fail("dec_tx: beat changed or withdrawn while dec_tx_ready was low");
        end
        ready = next_ready();
        dec_tx_ready = ready;
        tx_held = dec_tx_valid === 1'b1 && !ready;
        tx_held_value = {dec_tx_data, dec_tx_chan, dec_tx_sof, dec_tx_eof};
        if (dec_tx_valid === 1'b1 && ready) begin
          take_beat(dec_tx_data, int'(dec_tx_chan), dec_tx_sof, dec_tx_eof);
          decoder_beats.push_back('{data: dec_tx_data, channel: dec_tx_chan, sof: dec_tx_sof, eof: dec_tx_eof,
                                    due: core_cycle + longint'(latency)});
        end else if ($isunknown(dec_tx_valid)) begin
          fail("dec_tx_valid is unknown");
        end
      end else begin
        dec_tx_ready = 1'b0;
      end

      // Return a beat while dec_rx_ready is high
      dec_rx_valid = 1'b0;
      if (decoder_on && dec_rx_ready === 1'b1) begin
        return_next_beat();
      end
    end
  end

  // Monitor clocks and resets

  realtime cfg_rise = -1.0;
  real cfg_rise_period = 0.0;
  realtime cfg_check_from = 0.0;
  int cfg_edges_in_reset = 0;
  int cfg_high_checked = 0;
  int axi_reset_cycles = 0;

  // Check cfg_clk high phases
  // In test mode cfg_clk is clk_core itself, and a phase that spans a change of test_mode is not judged.
  always @(posedge cfg_clk) begin
    cfg_rise = core_run_cycles > 2 && !test_mode && $realtime >= cfg_check_from ? $realtime : -1.0;
    cfg_rise_period = core_period_ns;
    if (core_reset_cycles > 3) begin
      cfg_edges_in_reset++;
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_rise >= 0.0) begin
      cfg_high_checked++;
      if ($realtime - cfg_rise < 0.999 * (cfg_rise_period < core_period_ns ? cfg_rise_period : core_period_ns)) begin
        fail($sformatf("cfg_clk high for only %0.3f ns", $realtime - cfg_rise));
      end
    end
  end

  // Check AXI4-Lite quiet in reset
  always @(negedge clk_core) begin
    axi_reset_cycles = (s_axil_aresetn || !rst_core_n) ? 0 : axi_reset_cycles + 1;
    if (axi_reset_cycles > 8 && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
      fail($sformatf("AXI4-Lite ready or response while s_axil_aresetn is low (%b)",
                     {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}));
    end
  end

  // Check the MAC streams

  typedef enum {
    MAC_OFF,
    MAC_RESYNC,
    MAC_GAP,
    MAC_PAYLOAD,
    MAC_STREAM,
    MAC_RESET
  } mac_state_t;


  mac_state_t mac_state[CHANNELS] = '{default: MAC_OFF};
  codeword mac_current[CHANNELS];
  int mac_index[CHANNELS] = '{default: 0};
  int mac_payloads[CHANNELS] = '{default: 0};
  int mac_cut[CHANNELS] = '{default: 0};
  int mac_reset_cuts[CHANNELS] = '{default: 0};
  int payloads_cut_early[CHANNELS] = '{default: 0};
  int mac_fill[CHANNELS] = '{default: 0};
  mac_word_t mac_stream[$];
  int mac_stream_seen = 0;

  // Compare one MAC word
  // Idle words are gap fill wherever they fall, so only the other words are compared in order. An idle
  // word where the payload has none is counted as fill.
  function automatic void mac_word(int c, mac_word_t word);
    int position;
    int next;

    case (mac_state[c])
      MAC_RESYNC: begin
        if (is_idle(word)) begin
          mac_state[c] = MAC_GAP;
        end
      end

      MAC_GAP: begin
        if (is_idle(word)) begin
          return;
        end
        position = -1;
        for (int k = 0; k < mac_expected[c].size(); k++) begin
          if (position < 0 && mac_expected[c][k].mac[mac_expected[c][k].first_mac_word()] == word) begin
            position = k;
          end
        end
        if (position < 0) begin
          fail($sformatf("MAC ch%0d: word %s starts no expected payload (%0d waiting)", c, word_text(word),
                         mac_expected[c].size()));
          mac_state[c] = MAC_RESYNC;
          return;
        end
        if (position > 0) begin
          fail($sformatf("MAC ch%0d: %0d payloads lost before %s, first %s", c, position,
                         mac_expected[c][position].name(), mac_expected[c][0].name()));
        end
        repeat (position) begin
          void'(mac_expected[c].pop_front());
        end
        mac_current[c] = mac_expected[c].pop_front();
        mac_index[c] = mac_current[c].first_mac_word() + 1;
        mac_state[c] = MAC_PAYLOAD;
        mac_payload_end(c);
      end

      MAC_PAYLOAD: begin
        if (is_idle(word)) begin
          if (is_idle(mac_current[c].mac[mac_index[c]])) begin
            mac_index[c]++;
          end else begin
            mac_fill[c]++;
          end
          mac_payload_end(c);
          return;
        end
        next = mac_index[c];
        while (next < MAC_WORDS && is_idle(mac_current[c].mac[next])) begin
          next++;
        end
        if (word != mac_current[c].mac[next]) begin
          fail($sformatf("MAC ch%0d: %s word %0d: expected %s got %s", c, mac_current[c].name(), next,
                         word_text(mac_current[c].mac[next]), word_text(word)));
          mac_state[c] = MAC_RESYNC;
          return;
        end
        mac_index[c] = next + 1;
        mac_payload_end(c);
      end

      // Expect the idle word at once after the cut
      MAC_RESET: begin
        if (is_idle(word)) begin
          mac_state[c] = MAC_GAP;
        end else begin
          fail($sformatf("MAC ch%0d: word %s after %s was cut by the MAC reset", c, word_text(word),
                         mac_current[c].name()));
          mac_state[c] = MAC_RESYNC;
        end
      end

      MAC_STREAM: begin
        if (is_idle(word)) begin
          return;
        end
        if (mac_stream.size() == 0) begin
          fail($sformatf("MAC ch%0d: word %s after the end of the expected stream", c, word_text(word)));
        end else if (word != mac_stream[0]) begin
          fail($sformatf("MAC ch%0d: stream word %0d: expected %s got %s", c, mac_stream_seen,
                         word_text(mac_stream[0]), word_text(word)));
          void'(mac_stream.pop_front());
        end else begin
          void'(mac_stream.pop_front());
        end
        mac_stream_seen++;
      end

      default: begin
      end
    endcase
  endfunction

  // Close a payload after its last word
  function automatic void mac_payload_end(int c);
    int next;

    next = mac_index[c];
    while (next < MAC_WORDS && is_idle(mac_current[c].mac[next])) begin
      next++;
    end
    if (next == MAC_WORDS) begin
      mac_payloads[c]++;
      mac_state[c] = MAC_GAP;
    end
  endfunction

  // Resynchronize after a cut
  function automatic void mac_resync(int c);
    if (mac_state[c] == MAC_PAYLOAD) begin
      mac_cut[c]++;
    end
    mac_state[c] = MAC_RESYNC;
  endfunction

  realtime mac_reset_fall[CHANNELS] = '{default: -1.0};

  // Sample each MAC stream
  // The idle word must be there at every sample while rst_mac_n is low, except one taken at the very
  // instant the reset falls, which may see the port before the reset reaches it.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_mac
    always @(negedge rst_mac_n[c]) begin
      mac_reset_fall[c] = $realtime;
    end

    always begin
      mac_word_t word;

      if (mac_rate_10g[c]) begin
        @(negedge clk_m10);
      end else begin
        @(negedge clk_m25);
      end
      word = {mac_rxc[8*c +: 8], mac_rxd[64*c +: 64]};
      if (mac_state[c] != MAC_OFF) begin
        if ($isunknown(word)) begin
          fail($sformatf("MAC ch%0d: unknown output", c));
        end
        if (rst_mac_n[c] !== 1'b1 && $realtime != mac_reset_fall[c] && !is_idle(word)) begin
          fail($sformatf("MAC ch%0d: word %s while rst_mac_n is low", c, word_text(word)));
        end
        mac_word(c, word);
      end
    end
  end

  // Drive AXI4-Lite on cfg_clk

  localparam realtime AXI_SETTLE = 0.05;
  localparam int AXI_TIMEOUT = 4000;

  int axi_ready_wait = 0;

  // Write one register
  // The access starts on the next cfg_clk falling edge, or at once with now set, which a caller on a
  // falling edge uses to start in the first cycle after a reset.
  task automatic axi_write(bit [11:0] address, bit [31:0] data, output bit [1:0] response, input bit [3:0] strobe = 4'hF,
                           input bit now = 1'b0);
    bit address_done;
    bit data_done;
    int waited;

    if (!now) begin
      @(negedge cfg_clk);
    end
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!address_done || !data_done) begin
      #(AXI_SETTLE);
      address_done |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_done |= s_axil_wvalid && s_axil_wready === 1'b1;
      axi_ready_wait = waited;
      @(negedge cfg_clk);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      if (++waited == AXI_TIMEOUT) begin
        fail($sformatf("AXI write 0x%03h: no awready or wready", address));
        break;
      end
    end
    forever begin
      #(AXI_SETTLE);
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        @(negedge cfg_clk);
        break;
      end
      @(negedge cfg_clk);
      if (++waited == AXI_TIMEOUT) begin
        fail($sformatf("AXI write 0x%03h: no bvalid", address));
        response = 2'b11;
        break;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  // Read one register
  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response, input bit now = 1'b0);
    int waited;

    if (!now) begin
      @(negedge cfg_clk);
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      #(AXI_SETTLE);
      if (s_axil_arready === 1'b1) begin
        axi_ready_wait = waited;
        @(negedge cfg_clk);
        break;
      end
      @(negedge cfg_clk);
      if (++waited == AXI_TIMEOUT) begin
        fail($sformatf("AXI read 0x%03h: no arready", address));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    forever begin
      #(AXI_SETTLE);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        @(negedge cfg_clk);
        break;
      end
      @(negedge cfg_clk);
      if (++waited == AXI_TIMEOUT) begin
        fail($sformatf("AXI read 0x%03h: no rvalid", address));
        response = 2'b11;
        break;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;

    axi_write(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("AXI write 0x%03h: response %b", address, response));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;

    axi_read(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("AXI read 0x%03h: response %b", address, response));
    end
  endtask

  function automatic bit [11:0] channel_register(int c, bit [5:0] offset);
    return REG_CHANNEL_BASE + 12'(c * REG_CHANNEL_STRIDE) + 12'(offset);
  endfunction

  function automatic bit [31:0] control_value(int c, bit enable);
    return {20'd0, 4'(threshold[c]), 6'd0, 1'(line_rate_10g[c]), enable};
  endfunction

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string what, bit [31:0] mask = '1);
    bit [31:0] data;

    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (0x%03h): expected 0x%0h got 0x%0h", what, address, expected & mask, data & mask));
    end
  endtask

  // Poll STATUS until every channel is ready
  task automatic wait_status_ready(int limit_ns = 4000);
    bit [31:0] status;
    realtime start;

    start = $realtime;
    forever begin
      read_register(REG_STATUS, status);
      if (status[23:0] == 24'h00_FFFF) begin
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS stays 0x%06h, expected 0x00ffff", status[23:0]));
        break;
      end
      #(20);
    end
  endtask

  // Check the counters

  typedef struct packed {
    int delimiters;
    int burst_ends;
    int codewords;
    int cw_dropped;
    int crc_errors;
    int ret_dropped;
    int payloads;
    int overflows;
    int ret_malformed;
  } counters_t;

  task automatic read_counters(int c, output counters_t counters);
    bit [31:0] data;

    read_register(channel_register(c, REG_CH_DELIMITERS), data);
    counters.delimiters = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_BURST_ENDS), data);
    counters.burst_ends = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_CODEWORDS), data);
    counters.codewords = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_CW_DROPPED), data);
    counters.cw_dropped = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_CRC_ERRORS), data);
    counters.crc_errors = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_RET_DROPPED), data);
    counters.ret_dropped = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_PAYLOADS), data);
    counters.payloads = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_OVERFLOWS), data);
    counters.overflows = int'(data[15:0]);
    read_register(channel_register(c, REG_CH_RET_MALFORMED), data);
    counters.ret_malformed = int'(data[15:0]);
  endtask

  function automatic string counters_text(counters_t counters);
    string text;

    text = $sformatf("delimiters %0d burst_ends %0d codewords %0d cw_dropped %0d crc_errors %0d", counters.delimiters,
                     counters.burst_ends, counters.codewords, counters.cw_dropped, counters.crc_errors);
    return {text, $sformatf(" ret_dropped %0d payloads %0d overflows %0d ret_malformed %0d", counters.ret_dropped,
                            counters.payloads, counters.overflows, counters.ret_malformed)};
  endfunction

  // Count expected events since count_from
  function automatic counters_t expected_counters(int c);
    counters_t counters;
    realtime from;

    from = count_from[c];
    counters = '{default: 0};
    for (int k = 0; k < burst_first[c].size(); k++) begin
      counters.delimiters += int'(burst_first[c][k].line_start > from);
      counters.burst_ends += int'(burst_ended[c][k] && burst_last[c][k].line_end > from);
    end
    for (int k = 0; k < sent[c].size(); k++) begin
      if (sent[c][k].line_start > from) begin
        counters.codewords += int'(sent[c][k].fate == RECEIVED);
        counters.cw_dropped += int'(sent[c][k].fate == BUFFER_DROP);
        counters.overflows += sent[c][k].words_lost;
      end
    end
    counters.crc_errors = corrupted[c];
    counters.ret_dropped = return_dropped[c] + copies_dropped[c] + payloads_cut_early[c];
    counters.ret_malformed = malformed[c];
    counters.payloads = payloads_delivered(c) - payloads_cut_early[c];
    return counters;
  endfunction

  // Count the payloads that reach the MAC whole or until a MAC reset cuts them
  function automatic int payloads_delivered(int c);
    int codewords;

    codewords = 0;
    for (int k = 0; k < sent[c].size(); k++) begin
      codewords += int'(sent[c][k].line_start > count_from[c] && sent[c][k].fate == RECEIVED);
    end
    return codewords - corrupted[c] - return_dropped[c] - framing_lost[c];
  endfunction

  // Error counters hold at the top of their count, traffic counters wrap
  localparam int COUNTER_TOP = 65535;

  function automatic int held(int count);
    return count < COUNTER_TOP ? count : COUNTER_TOP;
  endfunction

  function automatic int wrapped(int count);
    return count % (COUNTER_TOP + 1);
  endfunction

  function automatic counters_t register_view(counters_t counts);
    counters_t view;

    view.delimiters = wrapped(counts.delimiters);
    view.burst_ends = wrapped(counts.burst_ends);
    view.codewords = wrapped(counts.codewords);
    view.payloads = wrapped(counts.payloads);
    view.cw_dropped = held(counts.cw_dropped);
    view.crc_errors = held(counts.crc_errors);
    view.ret_dropped = held(counts.ret_dropped);
    view.overflows = held(counts.overflows);
    view.ret_malformed = held(counts.ret_malformed);
    return view;
  endfunction

  // Compare the registers with the events counted since count_from
  task automatic check_counters(int c, counters_t events);
    counters_t counters;
    counters_t expected;

    expected = register_view(events);
    read_counters(c, counters);
    if (counters != expected) begin
      fail($sformatf("ch%0d counters: expected %s", c, counters_text(expected)));
      fail($sformatf("ch%0d counters:      got %s", c, counters_text(counters)));
    end
  endtask

  // Check that nothing is missing
  function automatic void check_channel(int c);
    int payloads;

    payloads = payloads_delivered(c);
    if (ingress_expected[c].size() != 0) begin
      fail($sformatf("ch%0d: %0d codewords never reached dec_tx, first %s", c, ingress_expected[c].size(),
                     ingress_expected[c][0].name()));
    end
    if (mac_expected[c].size() != 0 || mac_state[c] == MAC_PAYLOAD) begin
      fail($sformatf("ch%0d: %0d payloads never reached the MAC", c, mac_expected[c].size()));
    end
    if (mac_payloads[c] + mac_reset_cuts[c] != payloads) begin
      fail($sformatf("ch%0d: %0d payloads at the MAC and %0d cut by a MAC reset, expected %0d", c,
                     mac_payloads[c], mac_reset_cuts[c], payloads));
    end
    if (mac_cut[c] != 0) begin
      fail($sformatf("ch%0d: %0d payloads cut at the MAC", c, mac_cut[c]));
    end
  endfunction

  // Sequence the runs

  // Wait for the traffic to drain
  // The lines empty at their own pace, and everything behind them must follow within limit_ns.
  task automatic wait_drained(int limit_ns = 20000);
    bit busy;
    realtime start;

    for (int c = 0; c < CHANNELS; c++) begin
      while (!line_idle(c)) begin
        #(100);
      end
    end
    start = $realtime;
    do begin
      #(100);
      busy = decoder_beats.size() != 0 || inserted_beats.size() != 0 || tx_open;
      for (int c = 0; c < CHANNELS; c++) begin
        busy |= mac_state[c] == MAC_PAYLOAD;
        busy |= mac_state[c] != MAC_OFF && mac_state[c] != MAC_STREAM && mac_expected[c].size() != 0;
        busy |= ingress_expected[c].size() != 0 && !ingress_skip_ok[c];
      end
      busy |= mac_state[0] == MAC_STREAM && mac_stream.size() != 0;
      if ($realtime - start > limit_ns) begin
        fail("traffic did not drain");
        break;
      end
    end while (busy);
    #(300);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  // Bring the block up
  task automatic bring_up();
    bit [31:0] data;
    bit configure;

    rst_core_n = 1'b0;
    s_axil_aresetn = 1'b0;
    rst_line_n = '0;
    rst_mac_n = '0;
    #(40);
    rst_core_n = 1'b1;
    s_axil_aresetn = 1'b1;
    rst_line_n = '1;
    rst_mac_n = '1;
    decoder_on = 1'b1;

    read_register(REG_ID, data);
    if (data != ID_VALUE) begin
      fail($sformatf("ID: expected 0x%08h got 0x%08h", ID_VALUE, data));
    end

    configure = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (line_rate_10g[c] || threshold[c] != THRESHOLD_RESET) begin
        write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b0));
        configure = 1'b1;
      end
    end
    wait_status_ready();
    if (configure) begin
      wait_cycles(20);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      mac_rate_10g[c] = line_rate_10g[c];
      line_threshold[c] = threshold[c];
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
      enabled[c] = 1'b1;
      mac_state[c] = MAC_GAP;
    end
    note("channels enabled");
  endtask

  // Finish a run
  task automatic finish_checks();
    wait_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel(c);
      check_counters(c, expected_counters(c));
    end
    expect_register(REG_STATUS, 32'h00_FFFF, "STATUS", 32'h00FF_FFFF);
    expect_register(REG_IN_FLIGHT, 0, "IN_FLIGHT", 32'hFF);
    if (in_flight != 0) begin
      fail($sformatf("%0d codewords still inside the decoder model", in_flight));
    end
  endtask

  // Run the tests

  int codewords_per_burst = 0;

  task automatic test_sustained();
    int count;

    count = codewords_per_burst > 0 ? codewords_per_burst : load_start_grant + load_grants + 2;
    for (int c = 0; c < CHANNELS; c++) begin
      source[c].special_percent = 2;
    end
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, count);
    end
    note($sformatf("eight channels at 25G, one burst of %0d codewords each", count));

    while (!(load_pct >= 0.0 || errors > 0)) begin
      @(negedge clk_core);
    end
    if (load_pct < 0.0) begin
      fail("the load window never closed");
    end else begin
      note($sformatf("load window %0.1f ns to %0.1f ns", load_start_time, load_end_time));
      $display("FIGURE decoder_load_pct %0.2f", load_pct);
      $display("FIGURE load_start_ns %0.1f", load_start_time);
      $display("FIGURE load_end_ns %0.1f", load_end_time);
      if (load_pct < 80.0) begin
        fail($sformatf("decoder load %0.2f%% is below 80%%", load_pct));
      end
    end
    finish_checks();
  endtask

  task automatic test_mixed();
    int count;

    for (int c = 0; c < CHANNELS; c++) begin
      line_rate_10g[c] = c % 3 == 1 || c == 7;
      source[c].special_percent = 2;
    end
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      count = line_rate_10g[c] ? 2 : 5;
      send_burst(c, count);
    end
    note("channels 1, 4 and 7 at 10G, the others at 25G");
    finish_checks();
  endtask

  // Put a start delimiter that must not be found
  // Flips that come within the threshold at a neighbouring offset are a fault of the run.
  function automatic void put_near_miss(int c, int offset, bit [63:0] flips);
    line[c].put_idle(2 * SERDES_WIDTH + offset);
    if ($countones(flips) <= line_threshold[c]
        || nearby_start_distance(START_DELIMITER ^ flips, 1'(line[c].fill)) <= line_threshold[c]) begin
      fail($sformatf("ch%0d: near miss %h is within the threshold", c, flips));
    end
    line[c].put_delimiter(START_DELIMITER, flips);
    line[c].put_idle(2 * SERDES_WIDTH);
    line[c].finish_word();
  endfunction

  // Draw flips packed into one field of a near miss
  // At most threshold errors fall outside the field, so that a count that lost the field would find the
  // delimiter. A draw that comes within the threshold at a neighbouring offset is drawn again.
  function automatic bit [63:0] packed_flips(int c, int offset, int first, int width, int field_errors);
    bit [63:0] flips;
    int other_errors;
    int tries;

    other_errors = random.between(line_threshold[c] + 1 > field_errors ? line_threshold[c] + 1 - field_errors : 0,
                                  line_threshold[c] + 8 > field_errors ? line_threshold[c] + 8 - field_errors : 0);
    tries = 0;
    do begin
      flips = field_flips(random, first, width, field_errors, other_errors);
      tries++;
    end while (nearby_start_distance(START_DELIMITER ^ flips, 1'(line[c].fill + offset)) <= line_threshold[c]
               && tries < 100);
    return flips;
  endfunction

  // Draw spread errors for a near miss that no neighbouring window finds
  function automatic bit [63:0] spread_flips(int c, int count, int offset);
    bit [63:0] flips;
    int tries;

    tries = 0;
    do begin
      flips = delimiter_flips(random, count);
      tries++;
    end while (nearby_start_distance(START_DELIMITER ^ flips, 1'(line[c].fill + offset)) <= line_threshold[c]
               && tries < 100);
    return flips;
  endfunction

  // Follow an end delimiter with the last 63 bits of a start delimiter
  // With the last bit of the end delimiter they differ from a start delimiter in one bit, but that window
  // begins before the end delimiter ends, so it must not start a burst. Its hit comes in the last cycle of
  // the end check.
  function automatic void put_start_tail(int c);
    bit tail[$];

    for (int k = 1; k < 64; k++) begin
      tail.push_back(START_DELIMITER[k]);
    end
    if (after_end_start_distance(tail, 1'(line[c].fill)) <= line_threshold[c]) begin
      fail($sformatf("ch%0d: a window after the end delimiter finds the start delimiter", c));
    end
    foreach (tail[k]) begin
      line[c].put_bit(tail[k]);
    end
    line[c].finish_word();
  endfunction

  // Send a burst whose start delimiter matches at two offsets of one SerDes word
  // The second window starts shift bits after the first and ends on the first bits of the codeword. Where
  // the delimiter differs from itself shifted, one of the two windows must differ, and the first takes
  // exactly the threshold of these errors. The burst must start after the first window, at the lower
  // offset. offset is where the first window ends in its word.
  task automatic send_double_start(int c, int shift, int offset);
    codeword cw;
    bit [63:0] first;
    bit [63:0] second;
    bit [63:0] flips;
    int candidates[$];
    int pick;
    int tries;
    bit clear;

    if (offset + shift >= SERDES_WIDTH) begin
      fail($sformatf("ch%0d: offsets %0d and %0d are not in one word", c, offset, offset + shift));
      return;
    end
    cw = source[c].next_codeword();
    line[c].put_idle(SERDES_WIDTH + offset);
    for (int i = shift; i < 64; i++) begin
      if (START_DELIMITER[i] != START_DELIMITER[i - shift]) begin
        candidates.push_back(i);
      end
    end
    tries = 0;
    do begin
      first = START_DELIMITER;
      flips = '0;
      while ($countones(flips) < line_threshold[c] && $countones(flips) < candidates.size()) begin
        pick = candidates[random.below(candidates.size())];
        flips[pick] = 1'b1;
        first[pick] = START_DELIMITER[pick - shift];
      end
      for (int k = 0; k < 64 - shift; k++) begin
        second[k] = first[k + shift];
      end
      for (int k = 0; k < shift; k++) begin
        second[64 - shift + k] = k == 0 ? cw.headers[0] : cw.scrambled[0][k - 1];
      end
      clear = earlier_start_distance(first, 1'(line[c].fill)) > line_threshold[c];
      tries++;
    end while (!clear && tries < 100);
    if (!clear || $countones(first ^ START_DELIMITER) != line_threshold[c]
        || $countones(second ^ START_DELIMITER) > line_threshold[c]) begin
      fail($sformatf("ch%0d: no double match at shift %0d (%0d and %0d errors)", c, shift,
                     $countones(first ^ START_DELIMITER), $countones(second ^ START_DELIMITER)));
      return;
    end

    line[c].put_delimiter(first, '0);
    line[c].put_codeword(cw);
    line[c].put_delimiter(END_DELIMITER, '0);
    line[c].finish_word();
    if (enabled[c]) begin
      ingress_expected[c].push_back(cw);
      sent[c].push_back(cw);
      burst_first[c].push_back(cw);
      burst_last[c].push_back(cw);
      burst_ended[c].push_back(1'b1);
    end
  endtask

  // Probe every offset of every correlator at the threshold
  // Each channel gets a found burst at each of the 32 bit offsets, with as many start errors as its
  // threshold allows, and before it start delimiters with more errors and no codeword, which must not
  // be found. Of these, one has its errors spread, two have one error more than the threshold in a run
  // of bits, eight have a whole octet wrong and four have 8 to 15 errors in one 16-bit quarter. The runs
  // of bits of all channels together cover the 64 bits at every offset, so a count that loses any one
  // error finds a delimiter. Each found codeword carries a start delimiter in its parity, which
  // must not start a burst. Some of these run into the end delimiter, whose first bits nearly match the
  // last bits of the start delimiter.
  task automatic test_delimiter();
    int thresholds[CHANNELS] = '{4, 0, 7, 4, 2, 6, 4, 8};
    int tails[24] = '{0, 1, 2, 3, 5, 8, 13, 21, 31, 32, 33, 47, 63, 64, 100, 200, -1, -3, -5, -6, -7, -10, -13, -19};
    int gaps[16] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 20, 24, 31, 32, 40};
    int gap;
    int errors_at;
    int field_errors;
    int other_errors;
    int run_start[CHANNELS];
    int capacity;
    int offset;
    bit [63:0] flips;

    capacity = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      threshold[c] = thresholds[c];
      run_start[c] = capacity;
      capacity += threshold[c] + 1;
    end
    bring_up();
    for (int k = 0; k < SERDES_WIDTH; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        line[c].put_idle(SERDES_WIDTH + (k + 16) % SERDES_WIDTH);
        line[c].put_delimiter(START_DELIMITER, delimiter_flips(random, threshold[c] + 1));
        line[c].put_idle(4 * SERDES_WIDTH);
        line[c].finish_word();
        for (int round = 0; round < 2; round++) begin
          flips = '0;
          for (int b = 0; b <= threshold[c]; b++) begin
            flips[(run_start[c] + round * capacity + b) % 64] = 1'b1;
          end
          put_near_miss(c, (k + 11) % SERDES_WIDTH, flips);
        end
        for (int octet = 0; octet < 8; octet++) begin
          offset = (k + 5 * octet + c) % SERDES_WIDTH;
          put_near_miss(c, offset, packed_flips(c, offset, 8 * octet, 8, 8));
        end
        for (int quarter = 0; quarter < 4; quarter++) begin
          offset = (k + 9 * quarter + 3 * c) % SERDES_WIDTH;
          put_near_miss(c, offset, packed_flips(c, offset, 16 * quarter, 16, random.between(8, 15)));
        end
        send_burst(c, 1, (k + 5 * c) % SERDES_WIDTH, threshold[c], k % 2 == 0 ? threshold[c] : 0, 0,
                   tails[(k + c) % 24]);
      end
    end
    note("32 offsets a channel at the threshold and above it, packed errors, start delimiters in the parity");

    // Chain bursts with gaps of a few bits or none
    // A junction carries errors on one delimiter only, which keeps every other offset well away from a
    // match.
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, 1, (3 * c + 11) % SERDES_WIDTH, threshold[c], threshold[c], 1, -1, 1'b1);
      for (int i = 1; i < 7; i++) begin
        gap = gaps[(i - 1 + 3 * c) % 16];
        errors_at = i % 2 == 0 ? threshold[c] : 0;
        send_burst(c, i == 3 ? 2 : 1, gap, errors_at, errors_at, 0, i == 3 ? (7 * c) % 64 : -1, i < 6);
      end
    end
    note("six bursts a channel each right after an end delimiter, gaps of 0 to 40 bits");

    // Miss end delimiters, with the errors spread or packed
    for (int c = 0; c < CHANNELS; c++) begin
      if (c % 2 == 0) begin
        send_burst_missed_end(c, (7 * c + 3) % SERDES_WIDTH, delimiter_flips(random, threshold[c] + 1));
      end
      other_errors = random.between(threshold[c] > 7 ? threshold[c] - 7 : 0, threshold[c]);
      send_burst_missed_end(c, (11 * c + 9) % SERDES_WIDTH, field_flips(random, 8 * c, 8, 8, other_errors));
      field_errors = 9 + c % 7;
      other_errors = threshold[c] + 8 > field_errors ? threshold[c] + 8 - field_errors : 0;
      send_burst_missed_end(c, (13 * c + 20) % SERDES_WIDTH,
                            field_flips(random, 16 * (c % 4), 16, field_errors, other_errors));
    end
    note("missed end delimiters, errors spread on the even channels and packed into an octet or a quarter on all");
    change_thresholds();
    enable_edges(0);
    finish_checks();
  endtask

  // Write THRESHOLD with the channels enabled, then probe the new thresholds
  // The new value reads back at once, but the line keeps the old one until ENABLE is cleared. Channel 7
  // lowers its threshold and the others raise theirs to 9 to 15.
  task automatic change_thresholds();
    int next[CHANNELS] = '{9, 15, 12, 10, 14, 11, 13, 2};
    int tails[8] = '{0, 5, 31, 64, -1, -7, -13, -19};
    int offset;

    for (int c = 0; c < CHANNELS; c++) begin
      while (!line_idle(c)) begin
        #(100);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      threshold[c] = next[c];
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1),
                      $sformatf("CTRL of channel %0d after a THRESHOLD write with ENABLE set", c));
    end

    // Expect the old thresholds to judge until ENABLE is cleared
    for (int c = 0; c < CHANNELS; c++) begin
      if (threshold[c] > line_threshold[c]) begin
        offset = (5 * c + 2) % SERDES_WIDTH;
        put_near_miss(c, offset, spread_flips(c, random.between(line_threshold[c] + 1, threshold[c]), offset));
      end
      send_burst(c, 1, (3 * c + 7) % SERDES_WIDTH, line_threshold[c], line_threshold[c], 1);
    end
    note("THRESHOLD written with ENABLE set, start delimiters judged by the old thresholds");
    for (int c = 0; c < CHANNELS; c++) begin
      while (!line_idle(c)) begin
        #(100);
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b0));
      enabled[c] = 1'b0;
    end
    #(100);
    for (int c = 0; c < CHANNELS; c++) begin
      line_threshold[c] = threshold[c];
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
      enabled[c] = 1'b1;
    end
    put_near_miss(7, 9, spread_flips(7, 8, 9));
    note("ENABLE cleared and set again, the new thresholds apply");

    // Probe the new thresholds at eight offsets a channel
    for (int k = 0; k < 8; k++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        offset = (4 * k + 3 * c) % SERDES_WIDTH;
        put_near_miss(c, offset, spread_flips(c, line_threshold[c] + 1, offset));
        offset = (offset + 7) % SERDES_WIDTH;
        put_near_miss(c, offset, packed_flips(c, offset, 8 * ((k + c) % 8), 8, 8));
        offset = (offset + 6) % SERDES_WIDTH;
        put_near_miss(c, offset, packed_flips(c, offset, 16 * ((k + c) % 4), 16, random.between(8, 15)));
        send_burst(c, 1, (offset + 11) % SERDES_WIDTH, line_threshold[c], k % 2 == 0 ? line_threshold[c] : 0, 1,
                   tails[(k + c) % 8], k == 5);
        if (k == 5) begin
          put_start_tail(c);
        end
      end
    end
    note("thresholds 9 to 15 and 2 at eight offsets a channel, a start delimiter tail after each end delimiter");

    // Match the start delimiter at two offsets of one word
    send_double_start(1, 3, 20);
    send_double_start(1, 4, 2);
    send_double_start(4, 3, 27);
    send_double_start(4, 4, 11);
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst_missed_end(c, (9 * c + 4) % SERDES_WIDTH, delimiter_flips(random, line_threshold[c] + 1));
    end
    note("start delimiters that match twice in one word at thresholds 14 and 15, missed end delimiters");
  endtask

  // Write ENABLE with a start delimiter that ends next to P1
  // P1 is the first clk_l25 edge after the third clk_core edge after the clk_cfg edge that takes the write.
  // A delimiter that ends before P1 must be judged by the old ENABLE and one that ends at P1 by the new.
  // One whose last bit is bit 31 of its word (offset 0) counts one edge later.
  realtime write_taken_at = -1.0;
  realtime l25_rise = 0.0;
  realtime l25_fall = 0.0;

  always @(posedge cfg_clk) begin
    if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1) begin
      write_taken_at = $realtime;
    end
  end

  always @(posedge clk_l25) begin
    l25_rise = $realtime;
  end

  always @(negedge clk_l25) begin
    l25_fall = $realtime;
  end

  localparam real ENABLE_EDGE_MARGIN_NS = 0.1;

  task automatic enable_edges(int c);
    bit new_enable[6] = '{0, 1, 0, 1, 0, 1};
    int target_edge[6] = '{0, 0, 1, 1, -1, 0};
    int offsets[6] = '{9, 22, 3, 17, 0, 0};
    bit found;
    bit [31:0] count_before;
    bit [31:0] count_after;
    bit [1:0] response;
    int judged_edge;
    int words_before;
    int placed;
    int last_bit;
    string action;
    string outcome;
    codeword cw;
    realtime start;
    realtime core_edge;
    realtime first_fall;
    realtime first_rise;
    realtime delimiter_end;

    if (line_rate_10g[c]) begin
      fail($sformatf("ch%0d: the ENABLE edges need the channel at 25G", c));
      return;
    end
    foreach (new_enable[k]) begin
      action = "clears";
      if (new_enable[k]) begin
        action = "sets";
      end
      judged_edge = target_edge[k] + int'(offsets[k] == 0);
      found = judged_edge >= 1 ? new_enable[k] : !new_enable[k];
      while (!line_idle(c)) begin
        #(100);
      end
      #(50);
      read_register(channel_register(c, REG_CH_DELIMITERS), count_before);

      // Wait for a cfg_clk falling edge whose write puts X+1 well clear of the pin clock edges
      forever begin
        @(negedge cfg_clk);
        start = $realtime;
        core_edge = start + 6.0 * core_period_ns;
        first_rise = l25_rise + L25_PERIOD_NS * $ceil((core_edge - l25_rise) / L25_PERIOD_NS);
        first_fall = l25_fall + L25_PERIOD_NS;
        if (first_rise - core_edge > ENABLE_EDGE_MARGIN_NS
            && first_rise - core_edge < L25_PERIOD_NS - ENABLE_EDGE_MARGIN_NS
            && first_fall - start > ENABLE_EDGE_MARGIN_NS
            && first_fall - start < L25_PERIOD_NS - ENABLE_EDGE_MARGIN_NS) begin
          break;
        end
      end

      // Queue the burst so that the word sampled at the target edge holds the delimiter's last bit
      words_before = $rtoi($floor((first_rise + (target_edge[k] - 1.5) * L25_PERIOD_NS - first_fall) / L25_PERIOD_NS
                                  + 0.5)) - (offsets[k] == 0 ? 1 : 2);
      if (words_before < 0) begin
        fail($sformatf("ch%0d: no room before P%0d for the start delimiter", c, target_edge[k]));
        return;
      end
      enabled[c] = found;
      send_burst(c, 1, offsets[k], 0, 0, words_before);
      cw = line[c].mark_codeword[line[c].mark_codeword.size() - 2];
      write_taken_at = -1.0;
      axi_write(channel_register(c, REG_CH_CTRL), control_value(c, new_enable[k]), response, 4'hF, 1'b1);
      enabled[c] = new_enable[k];
      if (response != 2'b00) begin
        fail($sformatf("AXI write of CTRL of channel %0d: response %b", c, response));
      end

      // Count the pin clock edge of the delimiter's end from X+1
      while (!(cw.line_start >= 0.0)) begin
        @(negedge clk_l25);
      end
      delimiter_end = cw.line_start + L25_PERIOD_NS / 2.0 - (offsets[k] == 0 ? L25_PERIOD_NS : 0.0);
      core_edge = write_taken_at + 3.0 * core_period_ns;
      placed = $rtoi($floor((delimiter_end - core_edge) / L25_PERIOD_NS)) + 1;
      if (write_taken_at < 0.0 || placed != target_edge[k]) begin
        fail($sformatf("ch%0d: start delimiter ends at P%0d of a write that %s ENABLE, expected P%0d", c, placed,
                       action, target_edge[k]));
      end

      while (!line_idle(c)) begin
        #(100);
      end
      #(50);
      read_register(channel_register(c, REG_CH_DELIMITERS), count_after);
      last_bit = (offsets[k] + SERDES_WIDTH - 1) % SERDES_WIDTH;
      outcome = "not found";
      if (found) begin
        outcome = "found";
      end
      if (count_after[15:0] - count_before[15:0] != 16'(found)) begin
        fail($sformatf("ch%0d: start delimiter ending in bit %0d at P%0d of a write that %s ENABLE must be %s,%s",
                       c, last_bit, target_edge[k], action, outcome,
                       $sformatf(" DELIMITERS %0d to %0d", count_before[15:0], count_after[15:0])));
      end else begin
        note($sformatf("ch%0d: CTRL write %s ENABLE, start delimiter ending in bit %0d at P%0d %s", c, action, last_bit,
                       placed, outcome));
      end
    end
  endtask

  task automatic test_crc();
    bring_up();

    // Corrupt a payload bit, a CRC bit and a header bit
    corrupt_channel = '{2, 5, 7};
    corrupt_number = '{1, 0, 2};
    corrupt_beat = '{30, 0, 0};
    corrupt_bit = '{77, 60, 20};
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, 3);
    end
    note("three codewords corrupted in the decoder model");
    finish_checks();
  endtask

  task automatic test_backpressure();
    bring_up();

    // Let the codewords of channels 5 and 0 end on the line in the same cycle
    // Both channels become eligible at once, and after reset the search starts at channel 0.
    send_burst(5, 1, 9, 0, 0, 1);
    send_burst(0, 1, 9, 0, 0, 1);
    wait_drained();
    if (grant_order.size() != 2 || grant_order[0] != 0 || grant_order[1] != 5) begin
      fail("the first grants after reset are not channel 0, then channel 5");
    end else begin
      note("two codewords ready at once after reset, channel 0 granted first");
    end

    ready_mode = READY_STRETCH;
    ready_low_cycles = 300;
    ready_high_cycles = 400;
    send_burst(0, 3);
    note("channel 0 alone, dec_tx_ready low 300 of every 700 cycles");
    wait_drained();

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int c = 0; c < 4; c++) begin
      send_burst(c, 2);
    end
    note("channels 0 to 3, dec_tx_ready high in 80% of cycles at random");
    wait_drained();
    backlog_round_robin();
    finish_checks();
  endtask

  // Backlog every channel and let one drop out and come back
  // dec_tx_ready stays low until all eight channels hold two codewords. Channel 3 is in MAC reset
  // meanwhile, so it is skipped at first, and it comes back during the first round. Each channel must
  // then get one grant before any gets its second, and the round robin check sees every grant of that
  // round but the first with other channels waiting.
  task automatic backlog_round_robin();
    int contested;
    int first;
    string order;

    ready_mode = READY_ALWAYS;
    ready_hold_until = core_cycle + 2000;
    contested = rr_contested;
    first = grant_order.size();
    rst_mac_n[3] = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, 2, -1, 0, 0, 1);
    end
    note("dec_tx_ready low until every channel holds two codewords, channel 3 in MAC reset");
    while (core_cycle < ready_hold_until + 200) begin
      @(negedge clk_core);
    end
    rst_mac_n[3] = 1'b1;
    note("rst_mac_n[3] released");
    wait_drained();
    order = "";
    for (int k = first; k < grant_order.size(); k++) begin
      order = {order, $sformatf(" %0d", grant_order[k])};
    end
    note($sformatf("grants after the backlog:%s", order));
    note($sformatf("%0d grants of the backlog had another channel waiting", rr_contested - contested));
    for (int k = first; k < first + CHANNELS; k++) begin
      for (int j = first; j < k; j++) begin
        if (k >= grant_order.size() || grant_order[j] == grant_order[k]) begin
          fail($sformatf("the first %0d grants of the backlog do not cover every channel once", CHANNELS));
          return;
        end
      end
    end
    if (rr_contested - contested < CHANNELS - 2) begin
      fail($sformatf("only %0d grants of the backlog had another channel waiting", rr_contested - contested));
    end
  endtask

  // Run one channel with the longest decoder latency
  // Hold dec_tx_ready low at first, so that two codewords wait behind the first one. They are then
  // granted a shadow apart, which lands their payloads as close together as the flow control allows.
  task automatic test_latency_max();
    latency = 8000;
    bring_up();
    ready_hold_until = core_cycle + 1700;
    send_burst(0, 6);
    note($sformatf("channel 0 alone, decoder latency %0d cycles, dec_tx_ready low for 1700 cycles", latency));
    finish_checks();
    note($sformatf("peak %0d codewords inside the decoder", in_flight_peak));
    if (in_flight_peak < 5) begin
      fail($sformatf("only %0d codewords were inside the decoder at once", in_flight_peak));
    end
    overflow_ingress();
  endtask

  // Overflow the ingress FIFO of channel 0 with a slow clk_core
  // clk_core runs at 8 ns from before a codeword starts until 450 ns into it, slower than the words
  // that come every four or five line cycles, so the FIFO fills and later writes are lost. Any three
  // writes in a row span at least eight line cycles, more than one read, so a read frees a place
  // between the first and the third. No two lost words are then adjacent, and each overflow counts on
  // its own.
  // The ingress FIFO asserts that it is never written while full, which holds only while clk_core
  // keeps up with the line. Sign-off forbids naming a scope inside the design, and Verilator ignores
  // the scope of $assertoff anyway, so every assertion goes off, from the slow clock until the FIFO
  // has had SETTLE_NS at the nominal period to drain. +slow_core_asserts keeps them all on, for
  // tests/bench_asserts.sh, which allows that one assertion alone to fail in the window.
  localparam real SLOW_CORE_NS = 8.0;
  localparam real SLOW_CORE_SPAN_NS = 450.0;
  localparam real SETTLE_NS = 50.0;

  task automatic overflow_ingress();
    codeword cw;

    latency = 150;
    if ($test$plusargs("slow_core_asserts")) begin
      note("assertions stay on from here");
    end else begin
      $assertoff;
      note("assertions off from here");
    end
    core_period_ns = SLOW_CORE_NS;
    #(20);
    send_burst(0, 1, -1, 0, 0, 2);
    cw = ingress_expected[0][$];
    cw.slow_core = 1'b1;
    note($sformatf("clk_core at %0.1f ns while %s starts", SLOW_CORE_NS, cw.name()));
    while (!(cw.line_start >= 0.0)) begin
      #(1);
    end
    #(SLOW_CORE_SPAN_NS);
    core_period_ns = core_nominal_ns;
    note($sformatf("clk_core back at %0.1f ns", core_period_ns));
    #(SETTLE_NS);
    $asserton;
    note("assertions on from here");
    wait_drained();
    note($sformatf("%0d words of %s lost in the ingress FIFO", cw.words_lost, cw.name()));
    if (cw.words_lost == 0) begin
      fail($sformatf("the slow clk_core lost no word of %s", cw.name()));
    end

    // Expect the channel to recover
    send_burst(0, 2);
    finish_checks();
  endtask

  // Return codewords with wrong framing
  function automatic void order_framing(int c, int number, framing_t kind, int beat = 0, int other = 0);
    framing_orders.push_back('{channel: c, number: number, kind: kind, beat: beat, other: other});
  endfunction

  // Send one codeword alone and let everything behind it drain
  // An order that adds beats delays every later return, so each one runs with nothing else of any
  // channel close behind it, which the payload drain of the shadow would not cover.
  task automatic send_alone(int c, framing_t kind, int beat, int other);
    order_framing(c, source[c].count, kind, beat, other);
    send_burst(c, 1);
    wait_drained();
  endtask

  task automatic test_malformed();
    bring_up();

    // Stray beats straight after reset, then bursts with framing errors that add no beats, and
    // corrupted payload, CRC and header bits on well-framed codewords
    insert_strays(4, 3);
    corrupt_channel = '{2, 3, 5, 5};
    corrupt_number = '{3, 2, 0, 2};
    corrupt_beat = '{40, 30, 0, 0};
    corrupt_bit = '{5, 200, 60, 20};
    order_framing(0, 1, FRAME_EOF_STRAY, 20);
    order_framing(0, 3, FRAME_EOF, 65);
    order_framing(1, 1, FRAME_LONG, 1);
    order_framing(1, 2, FRAME_EOF_STRAY, 56);
    order_framing(2, 1, FRAME_EOF_STRAY, 0);
    order_framing(2, 2, FRAME_LONG, 0);
    order_framing(2, 3, FRAME_EOF, 57);
    order_framing(3, 1, FRAME_CHANNEL, 0, 0);
    order_framing(3, 2, FRAME_EOF, 45);
    order_framing(3, 3, FRAME_EOF_STRAY, 60);
    for (int c = 0; c < 4; c++) begin
      send_burst(c, 5);
    end
    send_burst(5, 3);
    note("channels 0 to 3: early and late eof, 67 and 68 beats without eof on beat 66, a changed channel tag");
    note("channels 2, 3 and 5: a payload, a CRC and a header bit corrupted in the decoder model");
    wait_drained();

    // Cuts and unexpected codewords, one at a time
    send_alone(0, FRAME_CUT, 30, 6);
    send_alone(1, FRAME_CUT, 56, 6);
    send_alone(1, FRAME_CUT, 57, 7);
    send_alone(2, FRAME_CUT, 1, 2);
    send_alone(3, FRAME_STRAY, 4, 5);
    send_alone(0, FRAME_EXTRA, 40, 6);
    send_alone(2, FRAME_LONG, 130, 0);
    note("cut codewords, codewords for channels with nothing in flight, stray beats after an eof");

    // Return a codeword for a channel that flushes with nothing in flight
    rst_mac_n[7] = 1'b0;
    #(200);
    send_alone(1, FRAME_EXTRA, 66, 7);
    rst_mac_n[7] = 1'b1;
    wait_status_ready();
    note("a codeword for a flushing channel counts in RET_DROPPED alone");

    // Expect every codeword after them whole
    for (int c = 0; c < 4; c++) begin
      send_burst(c, 2);
    end
    finish_checks();
  endtask

  // Drive an error counter past its top
  // Each return is one beat with sof and eof for a channel with nothing in flight, which counts once in
  // RET_MALFORMED, so the counter takes an event in every clk_core cycle while the returns last. An event
  // reaches the counter a few cycles after its beat, and EVENT_LAG covers that.
  localparam int SATURATE_CHANNEL = 6;
  localparam int EVENT_LAG = 8;
  localparam int STREAM_READS = 12;

  function automatic void queue_returns(int c, int count);
    for (int k = 0; k < count; k++) begin
      inserted_beats.push_back('{data: {random.next(), random.next(), random.next(), random.next()},
                                 channel: 3'(c), sof: 1'b1, eof: 1'b1, due: 0});
    end
    malformed[c] += count;
  endfunction

  // Count the returns driven so far, which are the only beats queued in this phase
  function automatic int returns_driven(int c);
    return malformed[c] - inserted_beats.size();
  endfunction

  task automatic wait_returns();
    while (inserted_beats.size() > 0) begin
      @(negedge clk_core);
    end
    wait_cycles(EVENT_LAG);
  endtask

  task automatic expect_malformed(int c, int expected, string what);
    bit [31:0] data;

    read_register(channel_register(c, REG_CH_RET_MALFORMED), data);
    if (data != 32'(expected)) begin
      fail($sformatf("ch%0d RET_MALFORMED %s: expected %0d got %0d", c, what, expected, data));
    end
  endtask

  // Read RET_MALFORMED while its events arrive, and bound it by the returns driven before and after
  task automatic read_counting(int c, ref int reads_at_top);
    bit [31:0] data;
    int low;
    int high;

    low = held(returns_driven(c) - EVENT_LAG);
    read_register(channel_register(c, REG_CH_RET_MALFORMED), data);
    high = held(returns_driven(c));
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("ch%0d RET_MALFORMED read %0d while it counted, expected %0d to %0d", c, data, low, high));
    end
    reads_at_top += int'(low == COUNTER_TOP && inserted_beats.size() > 0);
  endtask

  // Forget the events that a core reset cleared
  function automatic void clear_tallies();
    corrupted = '{default: 0};
    return_dropped = '{default: 0};
    copies_dropped = '{default: 0};
    malformed = '{default: 0};
    framing_lost = '{default: 0};
    payloads_cut_early = '{default: 0};
    mac_reset_cuts = '{default: 0};
  endfunction

  task automatic saturate_counter(int c);
    int reads_at_top;

    // Count to five below the top, reading on the way
    note($sformatf("ch%0d: %0d returns for a channel with nothing in flight, one a cycle", c,
                   COUNTER_TOP - 5 - malformed[c]));
    queue_returns(c, COUNTER_TOP - 5 - malformed[c]);
    reads_at_top = 0;
    while (inserted_beats.size() > 0) begin
      read_counting(c, reads_at_top);
      #(6000);
    end
    wait_returns();
    expect_malformed(c, COUNTER_TOP - 5, "five below the top");

    // Step over the top one event at a time
    for (int k = 0; k < 8; k++) begin
      queue_returns(c, 1);
      wait_returns();
      expect_malformed(c, held(malformed[c]), $sformatf("after %0d events", malformed[c]));
    end
    note($sformatf("ch%0d RET_MALFORMED stepped over its top, %0d events", c, malformed[c]));

    // Read at the top while an event arrives in every cycle
    queue_returns(c, 2000);
    wait_cycles(2 * EVENT_LAG);
    reads_at_top = 0;
    repeat (STREAM_READS) begin
      read_counting(c, reads_at_top);
    end
    if (reads_at_top < STREAM_READS) begin
      fail($sformatf("only %0d of %0d reads fell among the events", reads_at_top, STREAM_READS));
    end
    wait_returns();
    expect_malformed(c, COUNTER_TOP, $sformatf("after %0d events", malformed[c]));
    note($sformatf("%0d reads while an event arrived in every cycle", reads_at_top));
    finish_checks();

    // Clear it with a core reset and count again
    note($sformatf("rst_core_n low for 100 ns with ch%0d RET_MALFORMED at its top", c));
    rst_core_n = 1'b0;
    #(100);
    rst_core_n = 1'b1;
    restart_counts($realtime);
    clear_tallies();
    wait_status_ready();
    expect_malformed(c, 0, "after the core reset");
    queue_returns(c, 3);
    wait_returns();
    expect_malformed(c, 3, "after three events since the core reset");
    finish_checks();
  endtask

  task automatic test_saturate();
    bring_up();
    saturate_counter(SATURATE_CHANNEL);
  endtask

  // Switch the rate of a channel
  // The switch waits until the last payload is out and the next codeword is inside the decoder.
  task automatic switch_rate(int c, bit to_10g, int payloads);
    longint due;

    while (!(mac_payloads[c] == payloads && mac_state[c] == MAC_GAP && dispatched[c] > returned[c])) begin
      @(negedge clk_core);
    end

    // Check that the return comes after the flush begins
    due = -1;
    foreach (decoder_beats[k]) begin
      if (due < 0 && decoder_beats[k].channel == c && decoder_beats[k].sof) begin
        due = decoder_beats[k].due;
      end
    end
    if (due >= 0 && due - core_cycle < 60) begin
      fail($sformatf("ch%0d: the codeword returns %0d cycles after the switch starts, too soon for the run", c,
                     due - core_cycle));
    end
    foreach (decoder_codewords[k]) begin
      if (decoder_codewords[k].channel == c) begin
        drop_channel.push_back(c);
        drop_number.push_back(decoder_codewords[k].number);
      end
    end
    note($sformatf("ch%0d switches to %s with %0d codewords inside the decoder", c, to_10g ? "10G" : "25G",
                   dispatched[c] - returned[c]));
    line_rate_10g[c] = to_10g;
    mac_rate_10g[c] = to_10g;
    write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
    wait_status_ready();
    note($sformatf("ch%0d runs at %s", c, to_10g ? "10G" : "25G"));
  endtask

  int switch_channel = 3;

  task automatic test_rate_switch();
    int c;

    c = switch_channel;
    latency = 300;
    bring_up();
    for (int other = 0; other < CHANNELS; other++) begin
      if (other != c) begin
        send_burst(other, 6);
        send_burst(other, 6);
      end
    end

    // Switch to 10G with the third codeword inside the decoder
    send_burst(c, 2);
    send_burst(c, 1, -1, 0, 0, 560);
    switch_rate(c, 1'b1, 2);

    // Switch back with the second 10G codeword inside the decoder
    send_burst(c, 1);
    send_burst(c, 1, -1, 0, 0, 100);
    switch_rate(c, 1'b0, 3);

    send_burst(c, 2);
    finish_checks();
    if (return_dropped[c] != 2) begin
      fail($sformatf("ch%0d: %0d codewords dropped on return, expected 2", c, return_dropped[c]));
    end
  endtask

  // Run every clock mux on clk_core in test mode
  // With test_mode high and scan_en low, every line and MAC mux and the divider pass the clk_core pin. The
  // line and MAC clocks are held high meanwhile, so that a mux that still followed them, or ORed them in,
  // would stop its domain. Each line sends a burst at the clk_core rate, and one codeword of each channel
  // returns from the decoder and drains through the MAC side. In test mode the FIFO storage rows take
  // every clock edge, so the words that cross them are not checked, only the counters.
  task automatic run_test_mode();
    codeword cw;
    counters_t counters;
    counters_t expected;
    int wrong;
    bit busy;

    latency = 3000;
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, 1);
    end
    do begin
      @(negedge clk_core);
      busy = tx_open;
      for (int c = 0; c < CHANNELS; c++) begin
        busy |= dispatched[c] == 0;
      end
    end while (busy);

    // Hold the line and MAC clocks and raise test_mode while cfg_clk is low
    for (int c = 0; c < CHANNELS; c++) begin
      mac_state[c] = MAC_OFF;
    end
    line_mac_hold = 1'b1;
    while (!(clk_l25 && clk_l10 && clk_m25 && clk_m10)) begin
      #(0.5);
    end
    do begin
      @(negedge clk_core);
    end while (cfg_clk !== 1'b0);
    test_mode = 1'b1;
    note("test_mode high, line and MAC clocks held high");

    // Expect cfg_clk to follow clk_core
    wrong = 0;
    repeat (40) begin
      @(posedge clk_core);
      #(0.1);
      wrong += int'(cfg_clk !== 1'b1);
      @(negedge clk_core);
      #(0.1);
      wrong += int'(cfg_clk !== 1'b0);
    end
    if (wrong != 0) begin
      fail($sformatf("cfg_clk differs from clk_core in %0d of 80 half periods in test mode", wrong));
    end

    // Send a burst on every line at the clk_core rate
    for (int c = 0; c < CHANNELS; c++) begin
      cw = source[c].next_codeword();
      line[c].put_idle(SERDES_WIDTH + 3 * c);
      line[c].put_delimiter(START_DELIMITER, '0);
      line[c].put_codeword(cw);
      line[c].put_delimiter(END_DELIMITER, '0);
      line[c].finish_word();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      while (!line_idle(c)) begin
        #(50);
      end
    end
    while (decoder_beats.size() != 0) begin
      #(50);
    end
    #(1000);

    // Leave test mode
    @(negedge clk_core);
    test_mode = 1'b0;
    cfg_check_from = $realtime + 4.0 * core_period_ns;
    line_mac_hold = 1'b0;
    note("test_mode low again");

    // Expect both bursts found and ended, one codeword stored and its payload sent
    // The counters are read in the functional mode, since in test mode a read of a core register returns
    // the one read before it.
    expected = '{delimiters: 2, burst_ends: 2, codewords: 1, payloads: 1, default: 0};
    for (int c = 0; c < CHANNELS; c++) begin
      read_counters(c, counters);
      if (counters != expected) begin
        fail($sformatf("ch%0d counters after test mode: expected %s", c, counters_text(expected)));
        fail($sformatf("ch%0d counters after test mode:      got %s", c, counters_text(counters)));
      end
    end
    note("every line and MAC domain ran on clk_core in test mode");

    // Restart the MAC domains from the idle word
    rst_mac_n = '0;
    #(50);
    rst_mac_n = '1;
    wait_status_ready();
    for (int c = 0; c < CHANNELS; c++) begin
      mac_expected[c].delete();
      mac_state[c] = MAC_GAP;
    end
    latency = 150;
  endtask

  // Reset the core in mid-burst
  task automatic test_reset_core();
    codeword marker;
    bit [31:0] data;
    bit [1:0] response;

    bring_up();
    run_test_mode();
    for (int c = 0; c < CHANNELS - 1; c++) begin
      send_burst(c, 5);
    end
    marker = ingress_expected[0][2];
    while (!(marker.line_start >= 0.0)) begin
      @(negedge clk_core);
    end
    #(200);

    note("rst_core_n low in the middle of a codeword on channels 0 to 6");
    cfg_edges_in_reset = 0;
    rst_core_n = 1'b0;

    // Expect no new payload, but keep checking the one in progress until the release, because the MAC
    // side can still send a few words of it before it sees the reset.
    for (int c = 0; c < CHANNELS; c++) begin
      mac_expected[c].delete();
    end
    #(100);
    if (cfg_clk !== 1'b0 || cfg_edges_in_reset != 0) begin
      fail($sformatf("cfg_clk is %b with %0d rising edges during the core reset", cfg_clk, cfg_edges_in_reset));
    end

    // Release with a burst of channel 7 on the next line cycle
    @(posedge clk_l25);
    send_burst(CHANNELS - 1, 2, 0, 0, 0, 0);
    rst_core_n = 1'b1;
    restart_counts($realtime);

    // Read ID in the first cfg_clk cycle
    axi_read(REG_ID, data, response);
    if (response != 2'b00 || data != ID_VALUE) begin
      fail($sformatf("first read after the core reset: response %b data 0x%08h", response, data));
    end
    if (axi_ready_wait > 3) begin
      fail($sformatf("arready after %0d cycles of the first access after the core reset", axi_ready_wait));
    end
    expect_register(channel_register(0, REG_CH_PAYLOADS), 0, "PAYLOADS of channel 0 after the core reset");
    note("first access after the core reset completed");

    finish_checks();

    // Pulse the reset with word 2 of a codeword in an ingress FIFO, at three points around its write
    pulse_core_reset(0, -2.0);
    pulse_core_reset(1, 0.0);
    pulse_core_reset(2, 2.0);
    finish_checks();
    note($sformatf("%0d cfg_clk high phases checked", cfg_high_checked));
    return_phases_core();
  endtask

  // Count from a core reset release
  // Codewords that started on the line before it are lost.
  function automatic void restart_counts(realtime release_time);
    for (int c = 0; c < CHANNELS; c++) begin
      count_from[c] = release_time;
      mac_resync(c);
      mac_payloads[c] = 0;
      mac_fill[c] = 0;
      mac_cut[c] = 0;
      for (int k = ingress_expected[c].size() - 1; k >= 0; k--) begin
        if (ingress_expected[c][k].line_start >= 0.0) begin
          ingress_expected[c][k].fate = LOST;
          ingress_expected[c].delete(k);
        end
      end
    end
  endfunction

  // Pulse rst_core_n for 1.5 ns around the write of word 2 of a codeword into its ingress FIFO
  // The FIFO's read side leaves its reset before the flush that the reset starts has reached it, and it
  // must not read the word meanwhile, so the codeword is lost like every other word in the FIFO. Word 2
  // is complete (offset + 128) / 32 line cycles after the codeword starts and is written about seven and
  // a half line cycles later, which shift moves the pulse around.
  task automatic pulse_core_reset(int c, real shift_ns);
    codeword cw;
    realtime written;
    int offset;

    offset = (7 * c + 5) % SERDES_WIDTH;
    send_burst(c, 2, offset, 0, 0, 1);
    cw = ingress_expected[c][ingress_expected[c].size() - 2];
    while (!(cw.line_start >= 0.0)) begin
      @(negedge clk_l25);
    end
    written = cw.line_start + (real'((offset + 128) / SERDES_WIDTH) + 7.5) * L25_PERIOD_NS;
    #(written + shift_ns - $realtime);
    for (int k = 0; k < CHANNELS; k++) begin
      mac_expected[k].delete();
    end
    rst_core_n = 1'b0;
    #(1.5);
    rst_core_n = 1'b1;
    restart_counts($realtime);
    note($sformatf("rst_core_n low for 1.5 ns, %0.1f ns from the estimated write of word 2 of %s", shift_ns,
                   cw.name()));
    wait_drained();
  endtask

  // Reset the configuration in mid-burst
  task automatic test_reset_cfg();
    codeword marker;
    bit [31:0] data;
    bit [1:0] response;

    line_rate_10g[6] = 1'b1;
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != 6) begin
        send_burst(c, 3);
      end
    end
    marker = ingress_expected[0][1];
    while (!(marker.line_start >= 0.0)) begin
      @(negedge clk_core);
    end
    #(100);

    note("s_axil_aresetn low with bursts in progress, channel 6 idle at 10G");
    s_axil_aresetn = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      enabled[c] = 1'b0;
      threshold[c] = THRESHOLD_RESET;
      line_threshold[c] = THRESHOLD_RESET;
    end
    line_rate_10g[6] = 1'b0;
    mac_rate_10g[6] = 1'b0;
    #(60);

    // Write SCRATCH in the first cycle after the release
    @(negedge cfg_clk);
    s_axil_aresetn = 1'b1;
    axi_write(REG_SCRATCH, 32'hC0DE_1234, response, 4'hF, 1'b1);
    if (response != 2'b00) begin
      fail($sformatf("first write after the configuration reset: response %b", response));
    end
    if (axi_ready_wait > 3) begin
      fail($sformatf("awready after %0d cycles of the first access after the configuration reset", axi_ready_wait));
    end
    expect_register(REG_SCRATCH, 32'hC0DE_1234, "SCRATCH after the first write");
    note("first access after the configuration reset completed");

    // Check the register map
    for (int c = 0; c < CHANNELS; c++) begin
      expect_register(channel_register(c, REG_CH_CTRL), 32'h0000_0400, $sformatf("CTRL of channel %0d after reset", c));
    end
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    axi_write(REG_SCRATCH, 32'hFFFF_FFFF, response, 4'b0101);
    expect_register(REG_SCRATCH, 32'hC0FF_12FF, "SCRATCH after a write with strobes 0101");
    axi_read(12'h010, data, response);
    if (response != 2'b10 || data != 0) begin
      fail($sformatf("read of unmapped 0x010: response %b data 0x%08h", response, data));
    end
    axi_write(12'h300, 32'h1, response);
    if (response != 2'b10) begin
      fail($sformatf("write of unmapped 0x300: response %b", response));
    end
    axi_read(REG_ID + 12'h2, data, response);
    if (response != 2'b00 || data != ID_VALUE) begin
      fail($sformatf("read of ID at 0x002: response %b data 0x%08h", response, data));
    end
    wait_status_ready();
    note("registers at reset values, channel 6 back at 25G");

    // Send bursts to disabled channels
    send_burst(0, 1);
    send_burst(1, 1);
    while (!(line_idle(0) && line_idle(1))) begin
      @(negedge clk_core);
    end
    #(100);

    for (int c = 0; c < CHANNELS; c++) begin
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
      enabled[c] = 1'b1;
    end
    send_burst(0, 1);
    send_burst(6, 1);
    note("channels enabled again");
    finish_checks();
    return_phases_rate();
  endtask

  // Reset one line in mid-codeword and release it with a burst on the next line cycle
  task automatic reset_line_once(int c);
    bit [31:0] status;
    realtime start;

    start = $realtime;
    rst_line_n[c] = 1'b0;
    cut_line(c);
    read_register(REG_STATUS, status);
    if (status[8 + c] !== 1'b0 || status[c] !== 1'b1) begin
      fail($sformatf("STATUS 0x%06h during the line reset of channel %0d", status[23:0], c));
    end
    #(50.0 - ($realtime - start));
    @(posedge clk_l25);
    send_burst(c, 2, 0, 0, 0, 4);
    rst_line_n[c] = 1'b1;
    note($sformatf("rst_line_n[%0d] pulsed and released with a burst on the line", c));
  endtask

  // Reset each line in turn, each alone, all within one codeword period
  task automatic test_reset_line();
    codeword marker;

    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, 4);
    end
    marker = ingress_expected[0][2];
    while (!(marker.line_start >= 0.0)) begin
      @(negedge clk_core);
    end
    #(40);
    for (int c = 0; c < CHANNELS; c++) begin
      reset_line_once(c);
      #(10);
    end
    finish_checks();
    run_reset_phases();
  endtask

  // Replay reset phases at clock phases given in tests/cases/reset_phases
  // Each line gives a channel, the clk_core phase of a clk_l25 edge, and from that edge the start and
  // width of two rst_line_n pulses and one rst_core_n pulse. A width of 0 leaves a pulse out. A burst of
  // two codewords starts on the first line cycle after the last line release. The clock periods are
  // fixed, so the replay waits for an edge within 2 ps of the phase, and every pulse edge lies at least
  // 20 ps from a clock edge.
  localparam string RESET_PHASES = "tests/cases/reset_phases/phases.txt";

  typedef struct {
    string name;
    int channel;
    real phase;
    real line_at;
    real line_width;
    real second_at;
    real second_width;
    real core_at;
    real core_width;
    int preamble_words;
    int offset;
  } reset_phase_t;

  task automatic run_reset_phases();
    reset_phase_t phases[$];
    reset_phase_t phase;
    int file;
    string text;

    file = $fopen(RESET_PHASES, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", RESET_PHASES));
      return;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() > 1 && text.substr(0, 0) != "#"
          && $sscanf(text, "%s %d %f %f %f %f %f %f %f %d %d", phase.name, phase.channel, phase.phase,
                     phase.line_at, phase.line_width, phase.second_at, phase.second_width, phase.core_at,
                     phase.core_width, phase.preamble_words, phase.offset) == 11) begin
        phases.push_back(phase);
      end
    end
    $fclose(file);
    if (phases.size() == 0) begin
      fail($sformatf("no reset phases in %s", RESET_PHASES));
    end
    foreach (phases[k]) begin
      replay_reset_phase(phases[k]);
    end
    finish_checks();
  endtask

  // Pulse one reset from the reference edge
  task automatic pulse_reset_at(int c, bit core, real at, real width);
    if (width <= 0.0) begin
      return;
    end
    #(at);
    if (core) begin
      for (int k = 0; k < CHANNELS; k++) begin
        mac_expected[k].delete();
      end
      rst_core_n = 1'b0;
      #(width);
      rst_core_n = 1'b1;
      restart_counts($realtime);
    end else begin
      rst_line_n[c] = 1'b0;
      cut_line(c);
      #(width);
      rst_line_n[c] = 1'b1;
    end
  endtask

  task automatic replay_reset_phase(reset_phase_t phase);
    codeword first;
    counters_t counters;
    counters_t expected;
    realtime edge_time;
    real edge_phase;
    real release_at;
    int c;

    c = phase.channel;
    release_at = phase.line_at + phase.line_width;
    if (phase.second_width > 0.0 && phase.second_at + phase.second_width > release_at) begin
      release_at = phase.second_at + phase.second_width;
    end

    // find a clk_l25 edge at the phase
    forever begin
      @(posedge clk_l25);
      edge_phase = $realtime - core_period_ns / 2.0;
      edge_phase -= core_period_ns * $floor(edge_phase / core_period_ns);
      if (edge_phase > phase.phase - 0.002 && edge_phase < phase.phase + 0.002) begin
        break;
      end
    end
    edge_time = $realtime;

    fork
      pulse_reset_at(c, 1'b0, phase.line_at, phase.line_width);
      pulse_reset_at(c, 1'b0, phase.second_at, phase.second_width);
      pulse_reset_at(c, 1'b1, phase.core_at, phase.core_width);
      begin
        #(release_at);
        send_burst(c, 2, phase.offset, 0, 0, phase.preamble_words);
      end
    join
    note($sformatf("%s: reset phase on channel %0d from the clk_l25 edge at %0.3f ns (clk_core phase %0.4f)",
                   phase.name, c, edge_time, edge_phase));
    first = burst_first[c][burst_first[c].size() - 1];
    wait_drained();

    // The start delimiter of the burst can reach DELIMITERS after the core release although its codeword
    // started on the line before it, so either count is taken.
    read_counters(c, counters);
    expected = expected_counters(c);
    if (phase.core_width > 0.0 && first.line_start <= count_from[c]
        && counters.delimiters == expected.delimiters + 1) begin
      count_from[c] = first.line_start - 0.001;
      note($sformatf("%s: the start delimiter before the core release counts in DELIMITERS", phase.name));
    end
  endtask

  // Reset one MAC domain until its codeword returns
  task automatic reset_mac_short(int c);
    int due;

    while (!(dispatched[c] >= 1)) begin
      @(negedge clk_core);
    end
    rst_mac_n[c] = 1'b0;
    foreach (decoder_codewords[k]) begin
      if (decoder_codewords[k].channel == c) begin
        drop_channel.push_back(c);
        drop_number.push_back(decoder_codewords[k].number);
      end
    end
    due = -1;
    foreach (decoder_beats[k]) begin
      if (due < 0 && decoder_beats[k].channel == c && decoder_beats[k].sof) begin
        due = int'(decoder_beats[k].due);
      end
    end
    note($sformatf("rst_mac_n[%0d] low until its codeword returns", c));

    // Release just before the return is sampled
    while (!(core_cycle == longint'(due))) begin
      @(negedge clk_core);
    end
    #(0.1);
    rst_mac_n[c] = 1'b1;
    note($sformatf("rst_mac_n[%0d] released with its codeword on dec_rx", c));
  endtask

  realtime mac_release[CHANNELS] = '{default: 0};

  // Hold one MAC domain in reset for more than 3 us
  task automatic reset_mac_long(int c);
    realtime start;
    int next;

    while (!(dispatched[c] >= 1)) begin
      @(negedge clk_core);
    end
    rst_mac_n[c] = 1'b0;
    start = $realtime;
    ingress_skip_ok[c] = 1'b1;
    foreach (decoder_codewords[k]) begin
      if (decoder_codewords[k].channel == c) begin
        drop_channel.push_back(c);
        drop_number.push_back(decoder_codewords[k].number);
      end
    end
    note($sformatf("rst_mac_n[%0d] low for more than 3 us", c));
    #(3000);

    // Release well away from a codeword start
    next = 0;
    while (sent[c][next].line_start >= 0.0) begin
      next++;
    end
    while (!(sent[c][next].line_start >= 0.0)) begin
      @(negedge clk_core);
    end
    #(300);
    rst_mac_n[c] = 1'b1;
    note($sformatf("rst_mac_n[%0d] released after %0.0f ns", c, $realtime - start));
    mac_release[c] = $realtime;
  endtask

  // Cut a payload at the MAC with a short reset of the MAC domain
  // The reset falls where no grant or return of the channel is near and no other payload waits, so that
  // exactly the codewords inside the decoder are lost. A grant is near when the shadow may have run out
  // and the next codeword has been on the line for most of its 664 ns. A payload cut before its MAC word
  // 192 does not count in PAYLOADS, and one cut after its last block has started does.
  localparam int CUT_UNCOUNTED_BEFORE = 192;
  localparam int CUT_COUNTED_FROM = 221;

  task automatic reset_mac_cut(int c, int word, int length_ns);
    realtime start;
    longint due;
    bit waiting;
    int index;

    start = $realtime;
    forever begin
      @(negedge clk_core);
      due = -1;
      foreach (decoder_beats[k]) begin
        if (due < 0 && decoder_beats[k].channel == c && decoder_beats[k].sof) begin
          due = decoder_beats[k].due;
        end
      end
      waiting = ingress_expected[c].size() > 0 && ingress_expected[c][0].line_start >= 0.0
                && $realtime - ingress_expected[c][0].line_start > 500.0;
      if (mac_state[c] == MAC_PAYLOAD && mac_index[c] >= word && mac_expected[c].size() == 0
          && ready_since_grant[c] >= 20 && (ready_since_grant[c] < 560 || !waiting)
          && (due < 0 || due - core_cycle > 100)) begin
        break;
      end
      if ($realtime - start > 10000.0) begin
        fail($sformatf("ch%0d: no payload to cut at MAC word %0d", c, word));
        return;
      end
    end

    rst_mac_n[c] = 1'b0;
    index = mac_index[c];
    foreach (decoder_codewords[k]) begin
      if (decoder_codewords[k].channel == c) begin
        drop_channel.push_back(c);
        drop_number.push_back(decoder_codewords[k].number);
      end
    end
    mac_state[c] = MAC_RESET;
    mac_reset_cuts[c]++;
    if (index < CUT_UNCOUNTED_BEFORE) begin
      payloads_cut_early[c]++;
    end else if (index < CUT_COUNTED_FROM) begin
      fail($sformatf("ch%0d: cut at MAC word %0d, where PAYLOADS may count the payload or not", c, index));
    end
    note($sformatf("rst_mac_n[%0d] low for %0d ns at word %0d of %s, %0d codewords inside the decoder", c,
                   length_ns, index, mac_current[c].name(), dispatched[c] - returned[c]));
    #(length_ns);
    rst_mac_n[c] = 1'b1;
  endtask

  task automatic test_reset_mac();
    int dropped;
    int finished;
    int cut_words[CHANNELS] = '{4, 40, 100, 150, 186, 221, 60, 222};
    int cut_lengths[CHANNELS] = '{12, 20, 35, 60, 100, 150, 250, 400};

    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, c == 2 ? 9 : 4);
    end
    finished = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;

      fork
        begin
          if (channel == 2) begin
            reset_mac_long(channel);
          end else begin
            reset_mac_short(channel);
          end
          finished++;
        end
      join_none
    end
    while (finished < CHANNELS) begin
      @(negedge clk_core);
    end
    finish_checks();

    // Check the buffer drops
    dropped = 0;
    for (int k = 0; k < sent[2].size(); k++) begin
      if (sent[2][k].fate == BUFFER_DROP) begin
        dropped++;
        if (sent[2][k].line_start > mac_release[2] + 200.0) begin
          fail($sformatf("%s dropped at the buffer after the MAC reset ended", sent[2][k].name()));
        end
      end
    end
    note($sformatf("ch2: %0d codewords dropped at the buffer", dropped));
    if (dropped == 0) begin
      fail("ch2: no codeword was dropped at the buffer during the long MAC reset");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (return_dropped[c] != 1) begin
        fail($sformatf("ch%0d: %0d codewords dropped on return, expected 1", c, return_dropped[c]));
      end
    end

    // Cut payloads in mid-stream
    // The rest of a cut payload must never appear, and the codewords behind it must follow whole. The
    // second burst comes late enough that the last payload of the first stands alone for the late cuts.
    ingress_skip_ok[2] = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, 3);
      send_burst(c, 2, -1, 0, 0, 1000);
    end
    finished = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;

      fork
        begin
          reset_mac_cut(channel, cut_words[channel], cut_lengths[channel]);
          finished++;
        end
      join_none
    end
    while (finished < CHANNELS) begin
      @(negedge clk_core);
    end
    finish_checks();
  endtask

  // Count payloads that a MAC reset cuts
  // A cut payload counts once, in PAYLOADS when the payload buffer handed its last word to the slice
  // at C4 or before and in RET_DROPPED otherwise. The ports do not show that hand, so a cut between
  // MAC words 192 and 220 is judged by the sum of both, and its side is read from PAYLOADS.
  int cut_before_hand[CHANNELS] = '{default: 0};
  int cut_near_hand[CHANNELS] = '{default: 0};
  int cut_after_hand[CHANNELS] = '{default: 0};

  task automatic cut_counted(int c, int word, int delay_cycles, int length_ns);
    realtime start;
    longint due;
    bit waiting;
    int index;
    string side;

    // Wait for the payload to stream alone, as reset_mac_cut does
    start = $realtime;
    forever begin
      @(negedge clk_core);
      due = -1;
      foreach (decoder_beats[k]) begin
        if (due < 0 && decoder_beats[k].channel == c && decoder_beats[k].sof) begin
          due = decoder_beats[k].due;
        end
      end
      waiting = ingress_expected[c].size() > 0 && ingress_expected[c][0].line_start >= 0.0
                && $realtime - ingress_expected[c][0].line_start > 500.0;
      if (mac_state[c] == MAC_PAYLOAD && mac_index[c] >= word && mac_expected[c].size() == 0
          && ready_since_grant[c] >= 20 && (ready_since_grant[c] < 560 || !waiting)
          && (due < 0 || due - core_cycle > 100)) begin
        break;
      end
      if ($realtime - start > 10000.0) begin
        fail($sformatf("ch%0d: no payload to cut at MAC word %0d", c, word));
        return;
      end
    end
    repeat (delay_cycles) begin
      @(negedge clk_core);
    end
    if (mac_state[c] != MAC_PAYLOAD) begin
      fail($sformatf("ch%0d: payload ended before the cut at MAC word %0d and %0d cycles", c, word, delay_cycles));
      return;
    end

    // Cut, and sort the payload by where the MAC port was
    #(cut_shift_ns);
    rst_mac_n[c] = 1'b0;
    index = mac_index[c];
    foreach (decoder_codewords[k]) begin
      if (decoder_codewords[k].channel == c) begin
        drop_channel.push_back(c);
        drop_number.push_back(decoder_codewords[k].number);
      end
    end
    mac_state[c] = MAC_RESET;
    mac_reset_cuts[c]++;
    if (index < CUT_UNCOUNTED_BEFORE) begin
      cut_before_hand[c]++;
      payloads_cut_early[c]++;
      side = "before the last hand";
    end else if (index < CUT_COUNTED_FROM) begin
      cut_near_hand[c]++;
      side = "near the last hand";
    end else begin
      cut_after_hand[c]++;
      side = "after the last hand";
    end
    note($sformatf("rst_mac_n[%0d] low for %0d ns at word %0d of %s (%0d cycles after word %0d), %s, %0d codewords inside the decoder",
                   c, length_ns, index, mac_current[c].name(), delay_cycles, word, side, dispatched[c] - returned[c]));
    #(length_ns);
    rst_mac_n[c] = 1'b1;
  endtask

  // Compare one counter
  function automatic void expect_count(int c, string name, int expected, int got);
    if (got != expected) begin
      fail($sformatf("ch%0d %s: expected %0d got %0d", c, name, expected, got));
    end
  endfunction

  // Check a channel's counters with each cut payload counted once
  task automatic check_cut_counters(int c);
    counters_t expected;
    counters_t got;
    int near_counted;
    int cut_dropped;

    expected = expected_counters(c);
    read_counters(c, got);

    // Take the cuts near the hand that PAYLOADS counted, within what is possible
    near_counted = got.payloads - (expected.payloads - cut_near_hand[c]);
    if (near_counted < 0 || near_counted > cut_near_hand[c]) begin
      fail($sformatf("ch%0d PAYLOADS: expected %0d to %0d got %0d", c, expected.payloads - cut_near_hand[c],
                     expected.payloads, got.payloads));
      near_counted = near_counted < 0 ? 0 : cut_near_hand[c];
    end
    cut_dropped = cut_before_hand[c] + cut_near_hand[c] - near_counted;
    expected.payloads = expected.payloads - cut_near_hand[c] + near_counted;
    expected.ret_dropped += cut_near_hand[c] - near_counted;
    note($sformatf("ch%0d: %0d cuts before the last hand, %0d near it (%0d in PAYLOADS), %0d after it, %0d returns dropped, %0d cut payloads in RET_DROPPED",
                   c, cut_before_hand[c], cut_near_hand[c], near_counted, cut_after_hand[c], return_dropped[c], cut_dropped));

    expect_count(c, "DELIMITERS", expected.delimiters, got.delimiters);
    expect_count(c, "BURST_ENDS", expected.burst_ends, got.burst_ends);
    expect_count(c, "CODEWORDS", expected.codewords, got.codewords);
    expect_count(c, "CW_DROPPED", expected.cw_dropped, got.cw_dropped);
    expect_count(c, "CRC_ERRORS", expected.crc_errors, got.crc_errors);
    expect_count(c, "RET_DROPPED", expected.ret_dropped, got.ret_dropped);
    expect_count(c, "PAYLOADS", expected.payloads, got.payloads);
    expect_count(c, "OVERFLOWS", expected.overflows, got.overflows);
    expect_count(c, "RET_MALFORMED", expected.ret_malformed, got.ret_malformed);
  endtask

  // Cut a payload through the configuration registers
  // s_axil_aresetn cuts a channel at 10G as a MAC reset does, and so does a CTRL write that sets RATE_10G
  // when s_axil_aresetn follows it at once. The checker skips the port until the channel is ready again,
  // since the cut reaches it a few cycles after the reset.
  task automatic cut_by_configuration(int c, int word, bit rate_pulse);
    realtime start;
    int index;
    string side;

    start = $realtime;
    while (!(mac_state[c] == MAC_PAYLOAD && mac_index[c] >= word)) begin
      @(negedge clk_core);
      if ($realtime - start > 10000.0) begin
        fail($sformatf("ch%0d: no payload to cut at MAC word %0d", c, word));
        return;
      end
    end
    index = mac_index[c];
    mac_state[c] = MAC_OFF;
    mac_reset_cuts[c]++;
    if (index < CUT_UNCOUNTED_BEFORE) begin
      cut_before_hand[c]++;
      payloads_cut_early[c]++;
      side = "before the last hand";
    end else if (index < CUT_COUNTED_FROM) begin
      cut_near_hand[c]++;
      side = "near the last hand";
    end else begin
      cut_after_hand[c]++;
      side = "after the last hand";
    end

    // Set RATE_10G and end the pulse with the configuration reset
    if (rate_pulse) begin
      @(negedge cfg_clk);
      s_axil_awaddr = channel_register(c, REG_CH_CTRL);
      s_axil_wdata = {20'd0, 4'(threshold[c]), 6'd0, 1'b1, 1'b1};
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      do begin
        @(negedge cfg_clk);
        #(AXI_SETTLE);
      end while (s_axil_awready !== 1'b1);
      @(posedge cfg_clk);
      #(1.3);
    end
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    for (int k = 0; k < CHANNELS; k++) begin
      enabled[k] = 1'b0;
      threshold[k] = THRESHOLD_RESET;
      line_threshold[k] = THRESHOLD_RESET;
    end
    note($sformatf("%s at word %0d of %s at %s, %s", rate_pulse ? "RATE_10G pulse" : "s_axil_aresetn", index,
                   mac_current[c].name(), mac_rate_10g[c] ? "10G" : "25G", side));
    line_rate_10g[c] = 1'b0;
    mac_rate_10g[c] = 1'b0;
    #(60);

    // Enable the channels again
    @(negedge cfg_clk);
    s_axil_aresetn = 1'b1;
    wait_status_ready();
    mac_state[c] = MAC_RESET;
    for (int k = 0; k < CHANNELS; k++) begin
      write_register(channel_register(k, REG_CH_CTRL), control_value(k, 1'b1));
      enabled[k] = 1'b1;
    end
  endtask

  // Cut a payload at its release
  // The MAC reset falls a given number of clk_core cycles after the edge that takes the payload's
  // dec_rx_sof, so that the flush meets the payload at its check or its release, or shortly after. The
  // reset lasts until well after the check, and the payload counts in RET_DROPPED whichever way the
  // flush takes it.
  task automatic cut_at_release(int c, int delay_cycles);
    int index;

    // Find the sof between a falling edge and the rising edge that takes it
    // An iff on the task's argument here gave every forked call the last channel in Verilator 5.046.
    forever begin
      @(negedge clk_core);
      #(core_period_ns / 4.0);
      if (dec_rx_valid === 1'b1 && dec_rx_ready === 1'b1 && dec_rx_sof === 1'b1 && dec_rx_chan === 3'(c)) begin
        break;
      end
    end
    @(posedge clk_core);
    repeat (delay_cycles) begin
      @(negedge clk_core);
    end
    #(cut_shift_ns);
    rst_mac_n[c] = 1'b0;
    index = -1;
    if (mac_state[c] == MAC_PAYLOAD) begin
      index = mac_index[c];
      mac_state[c] = MAC_RESET;
    end else if (mac_expected[c].size() == 1) begin
      void'(mac_expected[c].pop_back());
    end else begin
      fail($sformatf("ch%0d: %0d payloads wait for the MAC at the cut, expected 1", c, mac_expected[c].size()));
    end
    mac_reset_cuts[c]++;
    cut_before_hand[c]++;
    payloads_cut_early[c]++;
    note($sformatf("rst_mac_n[%0d] low %0d cycles after the sof of its payload, %s", c, delay_cycles,
                   index < 0 ? "before the MAC has shown it" : $sformatf("at its MAC word %0d", index)));
    #(200);
    rst_mac_n[c] = 1'b1;
  endtask

  // Cut payloads before, near and after the last hand of the payload buffer
  // Every channel sends lone codewords and cuts four of their payloads, the third one clk_core cycle
  // later on each channel, so that the eight channels sweep across the hand. The reset falls 0.4 ns
  // before a rising edge, which with word 193 puts the hand of channel 6 at C5 and of channel 7 at C4.
  // Every channel then cuts three payloads near their release, and channel 6 three more through the
  // configuration registers, two of them at 10G.
  int cut_near_word = 193;
  real cut_shift_ns = 0.4;
  localparam int CONFIGURATION_CUT_CHANNEL = 6;
  localparam int RELEASE_CUTS = 3;
  int release_cut_cycles = 50;

  task automatic test_reset_mac_counts();
    int finished;
    int rate_channel;
    int early_words[CHANNELS] = '{4, 30, 60, 90, 120, 150, 170, 186};
    int late_words[CHANNELS] = '{221, 222, 223, 221, 222, 223, 221, 222};
    int lengths[CHANNELS] = '{12, 20, 35, 50, 70, 100, 150, 250};

    void'($value$plusargs("cut_near_word=%d", cut_near_word));
    void'($value$plusargs("cut_shift_ns=%f", cut_shift_ns));
    void'($value$plusargs("release_cut_cycles=%d", release_cut_cycles));
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      repeat (6) begin
        send_burst(c, 1, -1, 0, 0, 600);
      end
    end
    finished = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;

      fork
        begin
          cut_counted(channel, early_words[channel], 0, lengths[channel]);
          cut_counted(channel, 4 + 20 * channel, 0, lengths[CHANNELS - 1 - channel]);
          cut_counted(channel, cut_near_word, channel, 20);
          cut_counted(channel, late_words[channel], 0, lengths[channel]);
          finished++;
        end
      join_none
    end
    while (finished < CHANNELS) begin
      @(negedge clk_core);
    end

    // Cut at the release, sweeping the MAC reset across it
    wait_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      repeat (RELEASE_CUTS) begin
        send_burst(c, 1, -1, 0, 0, 600);
      end
    end
    finished = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;

      fork
        begin
          for (int k = 0; k < RELEASE_CUTS; k++) begin
            cut_at_release(channel, release_cut_cycles + channel + CHANNELS * k);
          end
          finished++;
        end
      join_none
    end
    while (finished < CHANNELS) begin
      @(negedge clk_core);
    end

    // Cut at 10G before and after the last hand, then with a RATE_10G pulse at 25G
    wait_drained();
    rate_channel = CONFIGURATION_CUT_CHANNEL;
    for (int k = 0; k < 2; k++) begin
      line_rate_10g[rate_channel] = 1'b1;
      mac_rate_10g[rate_channel] = 1'b1;
      write_register(channel_register(rate_channel, REG_CH_CTRL), control_value(rate_channel, 1'b1));
      wait_status_ready();
      send_burst(rate_channel, 1, -1, 0, 0, 600);
      cut_by_configuration(rate_channel, k == 0 ? 100 : 222, 1'b0);
    end
    send_burst(rate_channel, 1, -1, 0, 0, 600);
    cut_by_configuration(rate_channel, 100, 1'b1);
    send_burst(rate_channel, 1, -1, 0, 0, 600);

    // Check as finish_checks does, with the counters one by one
    wait_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      check_channel(c);
      check_cut_counters(c);
    end
    expect_register(REG_STATUS, 32'h00_FFFF, "STATUS", 32'h00FF_FFFF);
    expect_register(REG_IN_FLIGHT, 0, "IN_FLIGHT", 32'hFF);
    if (in_flight != 0) begin
      fail($sformatf("%0d codewords still inside the decoder model", in_flight));
    end
  endtask

  // Play the golden vectors
  localparam string GOLDEN = "tests/cases/golden/";

  function automatic int read_hex_lines(string path, ref bit [71:0] values[$]);
    int file;
    string text;
    bit [71:0] value;

    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return 0;
    end
    while ($fgets(text, file) > 0) begin
      if (text.len() > 1 && text.substr(0, 1) != "//" && $sscanf(text, "%h", value) == 1) begin
        values.push_back(value);
      end
    end
    $fclose(file);
    return values.size();
  endfunction

  task automatic test_golden();
    bit [71:0] values[$];
    int file;
    string text;
    string name;
    int value;
    counters_t expected;
    line_receiver receiver;
    int matched;
    bit [31:0] serdes_words[$];

    void'(read_hex_lines({GOLDEN, "serdes.hex"}, values));
    receiver = new(THRESHOLD_RESET);
    foreach (values[k]) begin
      serdes_words.push_back(values[k][31:0]);
      receiver.add_word(values[k][31:0]);
    end
    void'(read_hex_lines({GOLDEN, "mac.hex"}, values));
    foreach (values[k]) begin
      mac_stream.push_back(values[k]);
    end
    note($sformatf("%0d SerDes words, %0d MAC words", serdes_words.size(), mac_stream.size()));

    // Check the bench model against them
    receiver.run();
    matched = 0;
    foreach (receiver.found[k]) begin
      if (crc_of(receiver.found[k].headers, receiver.found[k].scrambled) != receiver.found[k].crc) begin
        fail($sformatf("bench model: golden codeword %0d fails its CRC", k));
      end
      for (int w = 0; w < MAC_WORDS; w++) begin
        if (!is_idle(receiver.found[k].mac[w])) begin
          if (matched >= mac_stream.size() || receiver.found[k].mac[w] != mac_stream[matched]) begin
            fail($sformatf("bench model: golden codeword %0d word %0d differs from mac.hex", k, w));
          end
          matched++;
        end
      end
      receiver.found[k].channel = 0;
      ingress_expected[0].push_back(receiver.found[k]);
    end
    if (matched != mac_stream.size() || receiver.found.size() == 0) begin
      fail($sformatf("bench model: %0d MAC words from %0d codewords, mac.hex has %0d", matched,
                     receiver.found.size(), mac_stream.size()));
    end
    note($sformatf("bench model agrees with the golden vectors on %0d codewords", receiver.found.size()));

    // Read the expected counters
    expected = '{default: 0};
    file = $fopen({GOLDEN, "expected.txt"}, "r");
    if (file == 0) begin
      fail("cannot read expected.txt");
    end else begin
      while ($fgets(text, file) > 0) begin
        if ($sscanf(text, "%s %d", name, value) == 2) begin
          case (name)
            "DELIMITERS": expected.delimiters = value;
            "BURST_ENDS": expected.burst_ends = value;
            "CODEWORDS": expected.codewords = value;
            "CW_DROPPED": expected.cw_dropped = value;
            "CRC_ERRORS": expected.crc_errors = value;
            "RET_DROPPED": expected.ret_dropped = value;
            "PAYLOADS": expected.payloads = value;
            "OVERFLOWS": expected.overflows = value;
            "RET_MALFORMED": expected.ret_malformed = value;
            default: begin
            end
          endcase
        end
      end
      $fclose(file);
    end

    // Play the vectors once the channel runs
    bring_up();
    mac_state[0] = MAC_STREAM;
    line[0].words = serdes_words;
    wait_drained();
    if (mac_stream.size() != 0) begin
      fail($sformatf("ch0: %0d golden MAC words never arrived", mac_stream.size()));
    end
    if (ingress_expected[0].size() != 0) begin
      fail($sformatf("ch0: %0d golden codewords never reached dec_tx", ingress_expected[0].size()));
    end
    check_counters(0, expected);
    note($sformatf("%0d golden MAC words matched", mac_stream_seen));
  endtask

  // Flush handshake corners
  // Each phase resets one side of a FIFO again while the FIFO waits for the other side to drop the
  // acknowledge of the flush before. The times come from the case folder.
  localparam string RETURN_PHASES = "tests/cases/reset_phases_return/phases.txt";

  function automatic int read_return_phases(string kind, ref real first[$], ref real second[$]);
    int file;
    string text;
    string name;
    real value_first;
    real value_second;

    first.delete();
    second.delete();
    file = $fopen(RETURN_PHASES, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", RETURN_PHASES));
      return 0;
    end
    while ($fgets(text, file) > 0) begin
      if ($sscanf(text, "%s %f %f", name, value_first, value_second) == 3 && name == kind) begin
        first.push_back(value_first);
        second.push_back(value_second);
      end
    end
    $fclose(file);
    if (first.size() == 0) begin
      fail($sformatf("no %s phases in %s", kind, RETURN_PHASES));
    end
    return first.size();
  endfunction

  // Pulse rst_core_n twice while channel 0 sends a payload to its MAC
  // The first pulse lasts length_ns and flushes the egress FIFO of slice 0. The second, 1 ns long,
  // starts delay_ns after the first release, while that FIFO waits for its MAC side to drop the
  // acknowledge of the first flush.
  task automatic core_reset_twice(real length_ns, real delay_ns);
    realtime start;

    send_burst(0, 1);
    start = $realtime;
    while (mac_state[0] != MAC_PAYLOAD && $realtime - start < 5000.0) begin
      @(negedge clk_core);
    end
    if (mac_state[0] != MAC_PAYLOAD) begin
      fail("no payload of channel 0 at the MAC before the double core reset");
    end
    #(20);
    for (int k = 0; k < CHANNELS; k++) begin
      mac_expected[k].delete();
    end
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    restart_counts($realtime);
    #(delay_ns);
    rst_core_n = 1'b0;
    #(1.0);
    rst_core_n = 1'b1;
    restart_counts($realtime);
    note($sformatf("rst_core_n low for %0.1f ns and again %0.1f ns after the release, with a payload at the MAC",
                   length_ns, delay_ns));
    wait_drained();
    send_burst(0, 1);
    wait_drained();
  endtask

  // Reset the line domain of channel 6 with a short RATE_10G pulse after a core reset
  // The core reset is released offset_ns after a clk_l25 edge. A CTRL write that sets RATE_10G of
  // channel 6 then lands in the first cfg_clk cycles, while the ingress FIFO of slice 6 finishes the
  // flush that the core reset started, and s_axil_aresetn falls delay_ns after the write is taken.
  // The switch resets the line domain while the line clock still runs.
  task automatic rate_pulse_after_core_reset(real offset_ns, real delay_ns);
    codeword marker;

    send_burst(6, 2);
    marker = ingress_expected[6][ingress_expected[6].size() - 2];
    while (!(marker.line_start >= 0.0)) begin
      @(negedge clk_core);
    end
    #(100);
    for (int k = 0; k < CHANNELS; k++) begin
      mac_expected[k].delete();
    end
    rst_core_n = 1'b0;
    #(20);
    @(posedge clk_l25);
    #(offset_ns);
    rst_core_n = 1'b1;
    restart_counts($realtime);

    // write CTRL of channel 6 with RATE_10G set, from the first cfg_clk cycle on
    @(negedge cfg_clk);
    s_axil_awaddr = channel_register(6, REG_CH_CTRL);
    s_axil_wdata = {20'd0, 4'(threshold[6]), 6'd0, 1'b1, 1'b1};
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      @(negedge cfg_clk);
      #(AXI_SETTLE);
    end while (s_axil_awready !== 1'b1);
    @(posedge cfg_clk);
    cut_line(6);
    #(delay_ns);

    // end the pulse with the configuration reset
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      enabled[c] = 1'b0;
      threshold[c] = THRESHOLD_RESET;
      line_threshold[c] = THRESHOLD_RESET;
    end
    note($sformatf("RATE_10G of channel 6 set after a core reset released %0.2f ns after a clk_l25 edge, s_axil_aresetn %0.1f ns after the write",
                   offset_ns, delay_ns));
    #(40);
    @(negedge cfg_clk);
    s_axil_aresetn = 1'b1;
    wait_status_ready();
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
      enabled[c] = 1'b1;
    end
    wait_drained();
    send_burst(6, 1);
    wait_drained();
  endtask

  task automatic return_phases_core();
    real lengths[$];
    real delays[$];

    void'(read_return_phases("core", lengths, delays));
    foreach (lengths[k]) begin
      core_reset_twice(lengths[k], delays[k]);
    end
    finish_checks();
  endtask

  task automatic return_phases_rate();
    real offsets[$];
    real delays[$];

    void'(read_return_phases("rate", offsets, delays));
    foreach (offsets[k]) begin
      rate_pulse_after_core_reset(offsets[k], delays[k]);
    end
    finish_checks();
  endtask

  // Wait for a rate switch of channel c to start, seen as its line_ready low in STATUS
  task automatic wait_switch_start(int c);
    bit [31:0] status;
    realtime start;

    start = $realtime;
    do begin
      read_register(REG_STATUS, status);
      if ($realtime - start > 200) begin
        fail($sformatf("ch%0d: line_ready stays high after a write of RATE_10G", c));
        break;
      end
    end while (status[8 + c]);
  endtask

  // Keep ENABLE and THRESHOLD through line resets and rate switches
  // Cases 1 to 5 run on channels 0 to 4 side by side, or one alone with +threshold_case=N. In case 5 a
  // CTRL write cut by s_axil_aresetn changes the clk_core copy of CTRL twice in about two cycles.
  task automatic test_threshold_reset();
    int only_case;
    bit active[1:5];
    int offset;

    if (!$value$plusargs("threshold_case=%d", only_case)) begin
      only_case = 0;
    end
    for (int k = 1; k <= 5; k++) begin
      active[k] = only_case == 0 || only_case == k;
    end
    threshold[0] = 10;
    threshold[1] = 10;
    threshold[3] = 10;
    bring_up();
    write_register(channel_register(2, REG_CH_CTRL), control_value(2, 1'b0));
    enabled[2] = 1'b0;
    if (active[1]) begin
      send_burst(0, 1, 5, 8, 8);
    end
    if (active[2]) begin
      send_burst(1, 1, 17, 8, 8);
    end
    note("THRESHOLD 10 on channels 0, 1 and 3, start delimiters with 8 errors found before the resets");
    wait_drained();

    // Reset the lines of channels 0 and 3
    rst_line_n[0] = !active[1];
    rst_line_n[3] = !active[4];
    #(30);
    rst_line_n = '1;

    // Switch channel 1 to 10G and back
    if (active[2]) begin
      line_rate_10g[1] = 1'b1;
      mac_rate_10g[1] = 1'b1;
      write_register(channel_register(1, REG_CH_CTRL), control_value(1, 1'b1));
      wait_switch_start(1);
      wait_status_ready();
      line_rate_10g[1] = 1'b0;
      mac_rate_10g[1] = 1'b0;
      write_register(channel_register(1, REG_CH_CTRL), control_value(1, 1'b1));
      wait_switch_start(1);
    end

    // Enable channel 2 at 10G with THRESHOLD 0 in one write
    if (active[3]) begin
      threshold[2] = 0;
      line_threshold[2] = 0;
      line_rate_10g[2] = 1'b1;
      mac_rate_10g[2] = 1'b1;
      write_register(channel_register(2, REG_CH_CTRL), 32'h0000_0003);
      enabled[2] = 1'b1;
      wait_switch_start(2);
    end
    wait_status_ready();
    note("line resets of 30 ns on channels 0 and 3, channel 1 at 10G and back, 0x0003 written to channel 2");

    // Expect the written thresholds to judge after the resets
    for (int c = 0; c < 4; c++) begin
      expect_register(channel_register(c, REG_CH_CTRL), control_value(c, enabled[c]),
                      $sformatf("CTRL of channel %0d after the resets", c));
    end
    if (active[1]) begin
      send_burst(0, 1, 5, 8, 8);
    end
    if (active[2]) begin
      send_burst(1, 1, 17, 8, 8);
    end
    if (active[3]) begin
      offset = 13;
      put_near_miss(2, offset, spread_flips(2, 3, offset));
      send_burst(2, 1, 21, 0, 0);
    end
    if (active[4]) begin
      send_burst(3, 1, 9, 2, 7);
    end
    note("start delimiters with 8 errors, one with 3 at THRESHOLD 0 and an end delimiter with 7");
    finish_checks();
    if (!active[5]) begin
      return;
    end

    // Cut a CTRL write of channel 4 with the configuration reset
    threshold[4] = 10;
    @(negedge cfg_clk);
    s_axil_awaddr = channel_register(4, REG_CH_CTRL);
    s_axil_wdata = control_value(4, 1'b0);
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      @(negedge cfg_clk);
      #(AXI_SETTLE);
    end while (s_axil_awready !== 1'b1);
    @(posedge cfg_clk);
    #(1.3);
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      enabled[c] = 1'b0;
      threshold[c] = THRESHOLD_RESET;
      line_threshold[c] = THRESHOLD_RESET;
      line_rate_10g[c] = 1'b0;
      mac_rate_10g[c] = 1'b0;
    end
    note("CTRL of channel 4 written with THRESHOLD 10 and ENABLE 0, s_axil_aresetn 1.3 ns after the write");
    #(40);
    @(negedge cfg_clk);
    s_axil_aresetn = 1'b1;
    wait_status_ready();
    expect_register(channel_register(4, REG_CH_CTRL), 32'h0000_0400, "CTRL of channel 4 after the cut write");
    write_register(channel_register(4, REG_CH_CTRL), control_value(4, 1'b1));
    enabled[4] = 1'b1;
    offset = 7;
    put_near_miss(4, offset, spread_flips(4, 6, offset));
    send_burst(4, 1, 25, 4, 4);
    note("channel 4 enabled again at THRESHOLD 4, a start delimiter with 6 errors not found and one with 4 found");
    finish_checks();
  endtask

  // Follow a line with two codewords' worth of zero bits
  function automatic void put_zero_line(int c);
    for (int k = 0; k < 2 * CODEWORD_BITS; k++) begin
      line[c].put_bit(1'b0);
    end
    line[c].finish_word();
  endfunction

  // Send the probe of a THRESHOLD: a burst of one codeword whose start delimiter has exactly THRESHOLD
  // errors, then a start delimiter with one error more and a zero line, which no burst may take
  task automatic probe_threshold(int c);
    int offset;

    send_burst(c, 1, (5 * c + 3) % SERDES_WIDTH, line_threshold[c], line_threshold[c], 1);
    offset = (7 * c + 11) % SERDES_WIDTH;
    put_near_miss(c, offset, spread_flips(c, line_threshold[c] + 1, offset));
    put_zero_line(c);
  endtask

  // Write a new THRESHOLD during a line reset of a running channel
  // Channels 0 and 1 raise THRESHOLD from 4 to 10 and channels 2 and 3 lower it from 11 to 3, at 25G on
  // channels 0 and 2 and at 10G on channels 1 and 3. During each line reset CTRL is written with ENABLE
  // 0 and then 1, and from the release the new THRESHOLD judges. +config_channel=N runs channel N alone.
  task automatic test_config_line_reset();
    int old_threshold[4] = '{4, 4, 11, 11};
    int new_threshold[4] = '{10, 10, 3, 3};
    int only_channel;
    bit active[4];

    if (!$value$plusargs("config_channel=%d", only_channel)) begin
      only_channel = -1;
    end
    for (int c = 0; c < 4; c++) begin
      active[c] = only_channel < 0 || only_channel == c;
      threshold[c] = old_threshold[c];
      line_rate_10g[c] = c % 2 == 1;
    end
    bring_up();
    for (int c = 0; c < 4; c++) begin
      send_burst(c, 2, -1, old_threshold[c], 0);
    end
    note("THRESHOLD 4 on channels 0 and 1, 11 on channels 2 and 3, channels 1 and 3 at 10G, one burst each");
    wait_drained();

    for (int c = 0; c < 4; c++) begin
      if (!active[c]) begin
        continue;
      end
      rst_line_n[c] = 1'b0;
      cut_line(c);
      #(30 + 10 * c);
      threshold[c] = new_threshold[c];
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b0));
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
      expect_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1),
                      $sformatf("CTRL of channel %0d written during its line reset", c));
      #(100);
      rst_line_n[c] = 1'b1;
      line_threshold[c] = threshold[c];
      note($sformatf("rst_line_n[%0d] low %0d ns before CTRL 0x%04h and 0x%04h, high 100 ns after them", c,
                     30 + 10 * c, control_value(c, 1'b0), control_value(c, 1'b1)));
    end
    #(200);
    for (int c = 0; c < 4; c++) begin
      if (active[c]) begin
        probe_threshold(c);
      end
    end
    note("start delimiters with THRESHOLD errors, then THRESHOLD + 1 errors and a zero line");
    finish_checks();
  endtask

  // Write ENABLE and THRESHOLD while the lines are held in reset from power-up
  // Channel c takes THRESHOLD c + 1. Run from a random power-on state, every line copy of the
  // configuration starts unknown.
  task automatic test_config_power_up();
    rst_core_n = 1'b0;
    s_axil_aresetn = 1'b0;
    rst_line_n = '0;
    rst_mac_n = '0;
    #(40);
    rst_core_n = 1'b1;
    s_axil_aresetn = 1'b1;
    rst_mac_n = '1;
    decoder_on = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      threshold[c] = c + 1;
      line_threshold[c] = threshold[c];
      write_register(channel_register(c, REG_CH_CTRL), control_value(c, 1'b1));
      enabled[c] = 1'b1;
      mac_state[c] = MAC_GAP;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      #(c == 0 ? 50 : 25);
      rst_line_n[c] = 1'b1;
    end
    note("CTRL written with ENABLE 1 and THRESHOLD c + 1 while rst_line_n was low, lines released 50 to 225 ns later");
    wait_status_ready();
    #(200);
    for (int c = 0; c < CHANNELS; c++) begin
      probe_threshold(c);
    end
    note("start delimiters with THRESHOLD errors, then THRESHOLD + 1 errors and a zero line");
    finish_checks();
  endtask

  // Count the codewords left at the end as dropped at the buffer
  // They found no free slot, and with no later codeword of the channel no grant shows them skipped.
  function automatic void drop_waiting(int c);
    while (ingress_expected[c].size() > 0) begin
      ingress_expected[c][0].fate = BUFFER_DROP;
      note($sformatf("%s dropped at the codeword buffer", ingress_expected[c][0].name()));
      void'(ingress_expected[c].pop_front());
    end
  endfunction

  // Record the cycle of every grant, seen as a dec_tx_sof that moves
  longint grant_cycle[CHANNELS][$];

  always @(posedge clk_core) begin
    if (decoder_on && dec_tx_valid === 1'b1 && dec_tx_ready === 1'b1 && dec_tx_sof === 1'b1) begin
      grant_cycle[int'(dec_tx_chan)].push_back(core_cycle);
    end
  end

  // Print the grants of one channel from the given one on, with their spacing
  function automatic void note_grants(int c, int first);
    string text;

    text = "";
    for (int k = first; k < grant_cycle[c].size(); k++) begin
      text = {text, $sformatf(" %0d", grant_cycle[c][k])};
      if (k > first) begin
        text = {text, $sformatf(" (+%0d)", grant_cycle[c][k] - grant_cycle[c][k - 1])};
      end
    end
    note($sformatf("ch%0d grants at cycles%s", c, text));
  endfunction

  // Release a 10G MAC reset with the codeword buffer full
  // Channel 3 is held in MAC reset while a burst of five codewords arrives. Three fill the slots and
  // the last two find none. After the release the three are granted one shadow load apart, so their
  // payloads reach the MAC close behind each other.
  localparam int DRAIN_CHANNEL = 3;
  localparam int DRAIN_KEPT = 3;
  localparam int DRAIN_DROPPED = 2;

  task automatic test_drain_flush();
    int c;

    c = DRAIN_CHANNEL;
    latency = 121;
    line_rate_10g[c] = 1'b1;
    bring_up();
    while ($realtime < 3400.0) begin
      @(negedge clk_core);
    end
    rst_mac_n[c] = 1'b0;
    send_burst(c, DRAIN_KEPT + DRAIN_DROPPED);
    note($sformatf("rst_mac_n[%0d] low at 10G while a burst of %0d codewords arrives", c,
                   DRAIN_KEPT + DRAIN_DROPPED));
    while (!line_idle(c)) begin
      #(100);
    end
    #(150);
    rst_mac_n[c] = 1'b1;
    note($sformatf("rst_mac_n[%0d] released", c));

    while (dispatched[c] < DRAIN_KEPT) begin
      @(negedge clk_core);
    end
    if (ingress_expected[c].size() != DRAIN_DROPPED) begin
      fail($sformatf("ch%0d: %0d codewords left after %0d grants, expected %0d", c, ingress_expected[c].size(),
                     DRAIN_KEPT, DRAIN_DROPPED));
    end
    drop_waiting(c);
    finish_checks();
    note_grants(c, 0);
  endtask

  // Stall the decoder port under full load with four channels at 10G
  // dec_tx_ready goes low once, long enough for every channel to fill its codeword buffer, so that
  // codewords may be dropped there from then on. Afterwards each 10G channel catches up with grants as
  // close as one shadow load apart for several codewords in a row.
  task automatic test_drain_stall();
    int stall_ns;
    int first[CHANNELS];

    latency = random.between(50, 350);
    stall_ns = random.between(2000, 5000);
    for (int c = 0; c < CHANNELS; c++) begin
      line_rate_10g[c] = c % 2 == 1;
    end
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      send_burst(c, line_rate_10g[c] ? 9 : 22);
    end
    note($sformatf("channels 1, 3, 5 and 7 at 10G, the others at 25G, decoder latency %0d cycles", latency));

    // Stall once the traffic runs steadily
    while ($realtime < 3000.0) begin
      @(negedge clk_core);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ingress_skip_ok[c] = 1'b1;
      first[c] = grant_cycle[c].size();
    end
    ready_hold_until = core_cycle + longint'(real'(stall_ns) / core_period_ns);
    note($sformatf("dec_tx_ready low for %0d ns", stall_ns));
    wait_drained();
    for (int c = 0; c < CHANNELS; c++) begin
      drop_waiting(c);
    end
    finish_checks();
    for (int c = 1; c < CHANNELS; c += 2) begin
      note_grants(c, first[c]);
    end
  endtask

  // Line release probes
  // A probe run resets every line at one clk_core phase of the pin clock and prints a PROBE line for
  // each channel. Pin edge 1 is the first rising edge of the channel's pin clock (clk_l25 or clk_l10)
  // after rst_line_n rises, and a delimiter begins at the pin edge that samples the word holding its
  // first bit. Both probes leave the MAC streams unchecked, since only the ingress side is measured.
  localparam real PROBE_PHASE_TOLERANCE_NS = 0.005;
  localparam int PROBE_LEAD_NS = 80;
  localparam int PROBE_LINE_RESET_NS = 50;

  bit probe_10g = 1'b0;
  real probe_period_ns = L25_PERIOD_NS;

  // Read a list of one value for each channel, or one value for all of them
  function automatic void probe_list(string name, int fallback, output int values[CHANNELS]);
    string text;
    string item;
    int count;
    int start;

    values = '{default: fallback};
    if (!$value$plusargs({name, "=%s"}, text)) begin
      return;
    end
    count = 0;
    start = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        if (count < CHANNELS) begin
          item = text.substr(start, k - 1);
          if (item.len() > 1 && item[0] == "-") begin
            item = item.substr(1, item.len() - 1);
            values[count] = -item.atoi();
          end else begin
            values[count] = item.atoi();
          end
        end
        count++;
        start = k + 1;
      end
    end
    if (count == 1) begin
      values = '{default: values[0]};
    end else if (count != CHANNELS) begin
      fail($sformatf("+%s takes 1 or %0d values, got %0d", name, CHANNELS, count));
    end
  endfunction

  function automatic real core_phase(realtime at);
    real value;

    value = at - core_period_ns / 2.0;
    return value - core_period_ns * $floor(value / core_period_ns);
  endfunction

  // Bring every channel up at the probe's rate with the codeword checks relaxed
  task automatic probe_bring_up();
    int rate;

    if (!$value$plusargs("rate=%d", rate)) begin
      rate = 25;
    end
    if (rate != 25 && rate != 10) begin
      fail($sformatf("+rate=%0d: the rate is 25 or 10", rate));
    end
    probe_10g = rate == 10;
    probe_period_ns = probe_10g ? L10_PERIOD_NS : L25_PERIOD_NS;
    for (int c = 0; c < CHANNELS; c++) begin
      line_rate_10g[c] = probe_10g;
    end
    bring_up();
    for (int c = 0; c < CHANNELS; c++) begin
      ingress_skip_ok[c] = 1'b1;
      mac_state[c] = MAC_OFF;
    end
    #(100);
  endtask

  // Wait for the pin edge whose edge lead periods later has the given clk_core phase
  task automatic probe_edge(real phase, int lead, output realtime edge_time);
    real difference;

    forever begin
      if (probe_10g) begin
        @(posedge clk_l10);
      end else begin
        @(posedge clk_l25);
      end
      difference = core_phase($realtime + lead * probe_period_ns) - phase;
      difference -= core_period_ns * $floor(difference / core_period_ns + 0.5);
      if (difference > -PROBE_PHASE_TOLERANCE_NS && difference < PROBE_PHASE_TOLERANCE_NS) begin
        break;
      end
    end
    edge_time = $realtime;
  endtask

  // Number of the first pin edge after a time, counted from pin edge 1 at first_edge
  function automatic int pin_edge_after(realtime first_edge, realtime at);
    return $rtoi($floor((at - first_edge) / probe_period_ns)) + 2;
  endfunction

  // Number of the pin edge that samples the word taken at a falling edge
  function automatic int pin_edge_of(realtime first_edge, realtime taken);
    return $rtoi($floor((taken + probe_period_ns / 2.0 - first_edge) / probe_period_ns + 0.5)) + 1;
  endfunction

  // Queue each channel's burst at its own time, earliest first
  task automatic probe_send(realtime push_at[CHANNELS], int offset[CHANNELS], int count);
    bit sent_already[CHANNELS];
    int next;

    sent_already = '{default: 0};
    repeat (CHANNELS) begin
      next = -1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!sent_already[c] && (next < 0 || push_at[c] < push_at[next])) begin
          next = c;
        end
      end
      if (push_at[next] > $realtime) begin
        #(push_at[next] - $realtime);
      end
      send_burst(next, count, offset[next], 0, 0, 1);
      sent_already[next] = 1'b1;
    end
  endtask

  function automatic bit probe_received(int c, codeword cw);
    foreach (ingress_expected[c][k]) begin
      if (ingress_expected[c][k] == cw) begin
        return 1'b0;
      end
    end
    return cw.fate == RECEIVED;
  endfunction

  // Release rst_line_n, and rst_core_n core_ns after it, with a start delimiter at pin edge N
  // Plusargs: +rate=25|10, +phase=P (clk_core phase of pin edge 1 in ns), +release=F (the line release
  // F line periods before pin edge 1), +core_ns=T (with it a core reset too), +n=N and +offset=O (a
  // value for all channels or a list of eight), +n_from_later (N counted from the first pin edge
  // after the later release instead), +codewords=K (codewords a burst).
  task automatic test_probe_line_release();
    int n[CHANNELS];
    int n_given[CHANNELS];
    int offset[CHANNELS];
    realtime push_at[CHANNELS];
    codeword bursts[CHANNELS][$];
    counters_t counters;
    real phase;
    real release_fraction;
    real core_ns;
    bit core;
    int count;
    int lead;
    int core_edge;
    int later_edge;
    realtime edge_time;
    realtime first_edge;
    realtime line_at;
    realtime core_at;
    string edges;
    string fates;
    string core_text;
    string n_from;

    probe_list("n", 8, n_given);
    probe_list("offset", 0, offset);
    if (!$value$plusargs("phase=%f", phase)) begin
      phase = 0.0;
    end
    if (!$value$plusargs("release=%f", release_fraction)) begin
      release_fraction = 0.5;
    end
    core = $value$plusargs("core_ns=%f", core_ns);
    count = codewords_per_burst > 0 ? codewords_per_burst : 1;
    probe_bring_up();

    // Place both resets and every burst from one pin edge at the phase
    lead = $rtoi($ceil((PROBE_LEAD_NS + (core && core_ns < 0.0 ? -core_ns : 0.0)) / probe_period_ns));
    probe_edge(phase, lead, edge_time);
    first_edge = edge_time + lead * probe_period_ns;
    line_at = first_edge - release_fraction * probe_period_ns;
    core_at = line_at + (core ? core_ns : 0.0);
    core_edge = core ? pin_edge_after(first_edge, core_at) : 0;
    later_edge = core_edge > 1 ? core_edge : 1;
    for (int c = 0; c < CHANNELS; c++) begin
      n[c] = $test$plusargs("n_from_later") ? n_given[c] + later_edge - 1 : n_given[c];
      push_at[c] = first_edge + (n[c] - 2.75) * probe_period_ns;
      if (push_at[c] < edge_time) begin
        fail($sformatf("ch%0d: +n=%0d comes before the resets", c, n[c]));
      end
    end
    fork
      begin
        #(0.25 * probe_period_ns);
        for (int c = 0; c < CHANNELS; c++) begin
          rst_line_n[c] = 1'b0;
          cut_line(c);
        end
        #(line_at - $realtime);
        rst_line_n = '1;
      end
      if (core) begin
        #(0.25 * probe_period_ns);
        rst_core_n = 1'b0;
        #(core_at - $realtime);
        rst_core_n = 1'b1;
      end
      probe_send(push_at, offset, count);
    join
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = sent[c].size() - count; k < sent[c].size(); k++) begin
        bursts[c].push_back(sent[c][k]);
      end
    end
    wait_drained();

    // Report each channel's burst, with the pin edges of its codewords counted from pin edge 1
    core_text = core ? $sformatf("%0.3f", core_ns) : "none";
    n_from = $test$plusargs("n_from_later") ? "later" : "line";
    for (int c = 0; c < CHANNELS; c++) begin
      read_counters(c, counters);
      edges = "";
      fates = "";
      foreach (bursts[c][k]) begin
        if (k > 0) begin
          edges = {edges, ","};
        end
        edges = {edges, $sformatf("%0d", pin_edge_of(first_edge, bursts[c][k].line_start))};
        fates = {fates, probe_received(c, bursts[c][k]) ? "R" : "L"};
      end
      if (pin_edge_of(first_edge, bursts[c][0].line_start) != n[c] + 2) begin
        fail($sformatf("ch%0d: first codeword at pin edge %s, expected %0d", c, edges, n[c] + 2));
      end
      $display("PROBE line_release rate=%0d phase=%0.3f edge_phase=%0.4f release=%0.3f core_ns=%s n_from=%s ch=%0d n=%0d offset=%0d fates=%s edges=%s core_edge=%0d later_edge=%0d delimiters=%0d burst_ends=%0d codewords=%0d cw_dropped=%0d",
               probe_10g ? 10 : 25, phase, core_phase(first_edge), release_fraction, core_text, n_from, c, n[c],
               offset[c], fates, edges, core_edge, later_edge, counters.delimiters, counters.burst_ends,
               counters.codewords, counters.cw_dropped);
    end
  endtask

  // Assert rst_line_n a gap after a start or end delimiter
  // Plusargs: +rate=25|10, +phase=P (clk_core phase of pin edge D, which samples the delimiter's last
  // bit), +gap=G and +at=F (the assertion G + F line periods after pin edge D, F between 0 and 1),
  // +kind=0|1 (start or end delimiter) and +offset=O, each a value for all channels or a list of eight.
  localparam int PROBE_EVENT_LEAD = 545;

  task automatic test_probe_line_events();
    int kind[CHANNELS];
    int offset[CHANNELS];
    realtime push_at[CHANNELS];
    counters_t counters;
    real phase;
    real at_fraction;
    int gap;
    int words_before;
    int counted;
    int placed;
    string kind_name;
    codeword cw;
    realtime edge_time;
    realtime last_edge;
    realtime assert_at;

    probe_list("kind", 0, kind);
    probe_list("offset", 0, offset);
    if (!$value$plusargs("phase=%f", phase)) begin
      phase = 0.0;
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 8;
    end
    if (!$value$plusargs("at=%f", at_fraction)) begin
      at_fraction = 0.5;
    end
    probe_bring_up();

    // Put each delimiter's last bit on pin edge D, after one word of preamble
    probe_edge(phase, PROBE_EVENT_LEAD, edge_time);
    last_edge = edge_time + PROBE_EVENT_LEAD * probe_period_ns;
    assert_at = last_edge + (gap + at_fraction) * probe_period_ns;
    for (int c = 0; c < CHANNELS; c++) begin
      words_before = (offset[c] + 63) / SERDES_WIDTH + (kind[c] != 0 ? (64 + CODEWORD_BITS + offset[c]) / SERDES_WIDTH : 0);
      push_at[c] = last_edge - (words_before + 1.75) * probe_period_ns;
    end
    fork
      probe_send(push_at, offset, 1);
      begin
        #(assert_at - $realtime);
        for (int c = 0; c < CHANNELS; c++) begin
          rst_line_n[c] = 1'b0;
          cut_line(c);
        end
        #(PROBE_LINE_RESET_NS);
        rst_line_n = '1;
      end
    join
    wait_drained();

    for (int c = 0; c < CHANNELS; c++) begin
      // A cut before the codeword's first word leaves its start untimed.
      cw = sent[c][sent[c].size() - 1];
      placed = kind[c] != 0 ? pin_edge_of(last_edge, cw.line_end) + (offset[c] + 63) / SERDES_WIDTH
                            : pin_edge_of(last_edge, cw.line_start) - 2 + (offset[c] + 63) / SERDES_WIDTH;
      if (placed != 1 && (kind[c] != 0 || cw.line_start >= 0.0)) begin
        fail($sformatf("ch%0d: delimiter's last bit at pin edge %0d of D", c, placed));
      end
      read_counters(c, counters);
      counted = kind[c] != 0 ? counters.burst_ends : counters.delimiters;
      kind_name = kind[c] != 0 ? "end" : "start";
      if (kind[c] != 0 && counters.delimiters != 1) begin
        fail($sformatf("ch%0d: DELIMITERS %0d for the burst before the end delimiter", c, counters.delimiters));
      end
      $display("PROBE line_events rate=%0d phase=%0.3f edge_phase=%0.4f at=%0.3f gap=%0d ch=%0d kind=%s offset=%0d counted=%0d delimiters=%0d burst_ends=%0d codewords=%0d cw_dropped=%0d",
               probe_10g ? 10 : 25, phase, core_phase(last_edge), at_fraction, gap, c, kind_name,
               offset[c], counted, counters.delimiters, counters.burst_ends, counters.codewords, counters.cw_dropped);
    end
  endtask

  // Select and run the test

  realtime watchdog_ns = 0.0;

  initial begin
    // Power-up: every reset falls at time 0. The resets start high so that each asynchronous reset
    // sees a falling edge, as a reset held low from the first instant gives none, and a two-state
    // simulation from a random start then leaves a reset synchronizer's random output in place.
    rst_core_n = 1'b0;
    s_axil_aresetn = 1'b0;
    rst_line_n = '0;
    rst_mac_n = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sustained";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("codewords=%d", codewords_per_burst)) begin
      codewords_per_burst = 0;
    end
    void'($value$plusargs("channel=%d", switch_channel));
    random = new(seed);
    for (int c = 0; c < CHANNELS; c++) begin
      source[c] = new(c, seed);
      threshold[c] = THRESHOLD_RESET;
      mac_state[c] = MAC_OFF;
      count_from[c] = -1.0;
    end
    note($sformatf("seed %0d, clk_core period %0.3f ns", seed, core_period_ns));

    case (test_name)
      "sustained": test_sustained();
      "mixed": test_mixed();
      "delimiter": test_delimiter();
      "crc": test_crc();
      "backpressure": test_backpressure();
      "latency_max": test_latency_max();
      "rate_switch": test_rate_switch();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "reset_line": test_reset_line();
      "reset_mac_counts": test_reset_mac_counts();
      "reset_mac": test_reset_mac();
      "golden": test_golden();
      "malformed": test_malformed();
      "saturate": test_saturate();
      "threshold_reset": test_threshold_reset();
      "config_line_reset": test_config_line_reset();
      "config_power_up": test_config_power_up();
      "drain_flush": test_drain_flush();
      "drain_stall": test_drain_stall();
      "probe_line_release": test_probe_line_release();
      "probe_line_events": test_probe_line_events();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Run the saturation after the test with +saturate
    if ($test$plusargs("saturate") && test_name != "saturate") begin
      saturate_counter(SATURATE_CHANNEL);
    end

    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("ch%0d: %0d codewords to the decoder, %0d payloads at the MAC, %0d idle words inside payloads",
                     c, dispatched[c], mac_payloads[c], mac_fill[c]));
    end
    note($sformatf("round robin: %0d grants, %0d of them with another channel waiting", rr_grants, rr_contested));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    string run;

    // Allow the saturation its 70 us of returns
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) begin
      watchdog_ns = 60.0;
      if ($test$plusargs("saturate") || ($value$plusargs("test=%s", run) && run == "saturate")) begin
        watchdog_ns += 120.0;
      end
    end
    watchdog_ns *= 1000.0;
    #(watchdog_ns);
    $display("BENCH FAIL %s: watchdog after %0.0f ns", test_name, watchdog_ns);
    $finish;
  end

endmodule
