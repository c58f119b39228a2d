// Slice testbench
module tb_rxpcs_slice;
  import rxpcs_pkg::*;

  // clock phases in ns, rounded up to whole picoseconds
  localparam realtime CORE_HALF = 0.5;
  localparam realtime LINE_25_HALF = 0.621;
  localparam realtime LINE_10_HALF = 1.552;
  localparam realtime MAC_25_HALF = 1.28;
  localparam realtime MAC_10_HALF = 3.2;

  // shortest phase allowed on the muxed clocks, half the 25G period
  localparam real LINE_SHORTEST_PS = 620.6;
  localparam real MAC_SHORTEST_PS = 1280.0;

  localparam logic [71:0] IDLE_WORD = {8'hFF, 64'h0707_0707_0707_0707};
  localparam logic [71:0] ERROR_WORD = {8'hFF, 64'hFEFE_FEFE_FEFE_FEFE};
  localparam logic [7:0] TERMINATE_TYPE [8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
  localparam logic [7:0] OTHER_TYPE [4] = '{8'h2D, 8'h33, 8'h55, 8'h66};

  // one codeword as sent, with its ingress words and MAC words
  class codeword_c;
    logic [127:0] words [CODEWORD_WORDS];
    logic [71:0]  mac [4 * BLOCKS];
    int           leading_idles;
    bit           line_bits [$];
  endclass

  typedef struct packed {
    logic        control;
    logic [63:0] bits;
  } block66_t;

  logic         clk_core = 1'b0;
  logic         clk_l25 = 1'b0;
  logic         clk_l10 = 1'b0;
  logic         clk_m25 = 1'b0;
  logic         clk_m10 = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_line_n = 1'b0;
  logic         rst_mac_n = 1'b0;
  logic         cfg_enable = 1'b0;
  logic         cfg_rate_10g = 1'b0;
  logic [3:0]   cfg_threshold = THRESHOLD_RESET;
  logic         ing_valid;
  logic [127:0] ing_data;
  logic [7:0]   ing_index;
  logic         line_ready;
  logic         egr_valid = 1'b0;
  logic [127:0] egr_data = '0;
  logic         egr_first = 1'b0;
  logic         egr_ready;
  logic         mac_ready;
  logic         evt_delimiter;
  logic         evt_burst_end;
  logic         evt_overflow;
  logic [31:0]  serdes_rxd = '0;
  logic [63:0]  mac_rxd;
  logic [7:0]   mac_rxc;
  logic [2:0]   scan_in = '0;
  logic [2:0]   scan_out;

  rxpcs_slice dut (.*);

  // free-running clocks with unrelated phases
  initial begin
    #0.37;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    #0.11;
    forever #LINE_25_HALF clk_l25 = ~clk_l25;
  end

  initial begin
    #0.53;
    forever #LINE_10_HALF clk_l10 = ~clk_l10;
  end

  initial begin
    #0.29;
    forever #MAC_25_HALF clk_m25 = ~clk_m25;
  end

  initial begin
    #1.7;
    forever #MAC_10_HALF clk_m10 = ~clk_m10;
  end

  string test_name;
  string inject;
  int    errors = 0;
  bit    checking = 1'b0;
  bit    started = 1'b0;
  bit    rate_10g = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------- stimulus model

  bit in_frame = 1'b0;
  int gap_left = 2;
  int data_left = 0;

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // next 66b block of a stream of frames with idles between them
  function automatic block66_t next_block();
    block66_t block;
    int lane_count;
    block.control = 1'b1;
    block.bits = '0;
    if (!in_frame && gap_left > 0) begin
      gap_left--;
      if ($urandom_range(0, 19) == 0) begin
        block.bits = {28'd0, 4'd0, 24'($urandom), 8'h4B};
      end else if ($urandom_range(0, 39) == 0) begin
        block.bits = {random64()} & 64'hFFFF_FFFF_FFFF_FF00 | 64'h1E;
      end else if ($urandom_range(0, 59) == 0) begin
        block.bits = {random64()} & 64'hFFFF_FFFF_FFFF_FF00 | 64'(OTHER_TYPE[$urandom_range(0, 3)]);
      end else begin
        block.bits = 64'h1E;
      end
    end else if (!in_frame) begin
      in_frame = 1'b1;
      data_left = $urandom_range(0, 14);
      block.bits = {random64()} & 64'hFFFF_FFFF_FFFF_FF00 | 64'h78;
    end else if (data_left > 0) begin
      data_left--;
      block.control = 1'b0;
      block.bits = random64();
    end else begin
      in_frame = 1'b0;
      gap_left = $urandom_range(1, 5);
      lane_count = $urandom_range(0, 7);
      block.bits = 64'(TERMINATE_TYPE[lane_count]);
      for (int lane = 0; lane < lane_count; lane++) begin
        block.bits[8*(lane+1) +: 8] = 8'($urandom);
      end
    end
    return block;
  endfunction

  // MAC word of one 66b block, from the XGMII decode table
  function automatic logic [71:0] expected_word(input block66_t block);
    logic [63:0] data;
    logic [7:0]  control;
    if (!block.control) begin
      return {8'h00, block.bits};
    end
    data = 64'hFEFE_FEFE_FEFE_FEFE;
    control = 8'hFF;
    case (block.bits[7:0])
      8'h1E: begin
        for (int lane = 0; lane < 8; lane++) begin
          data[8*lane +: 8] = (block.bits[8+7*lane +: 7] == 0) ? 8'h07 : 8'hFE;
        end
      end
      8'h78: begin
        data = {block.bits[63:8], 8'hFB};
        control = 8'h01;
      end
      8'h4B: begin
        data = {32'h0707_0707, block.bits[31:8], 8'h9C};
        control = 8'hF1;
      end
      default: begin
        for (int lane_count = 0; lane_count < 8; lane_count++) begin
          if (block.bits[7:0] == TERMINATE_TYPE[lane_count]) begin
            for (int lane = 0; lane < 8; lane++) begin
              if (lane < lane_count) begin
                data[8*lane +: 8] = block.bits[8*(lane+1) +: 8];
                control[lane] = 1'b0;
              end else if (lane == lane_count) begin
                data[8*lane +: 8] = 8'hFD;
              end else begin
                data[8*lane +: 8] = 8'h07;
              end
            end
          end
        end
      end
    endcase
    return {control, data};
  endfunction

  // Build a codeword: 224 blocks -> 56 x 257b -> scrambler -> CRC -> line bits. A fault goes into
  // block fault_block: 1 sets all four flags with h = 0, 2 clears the compressed type nibble of the
  // first later block that has a control block.
  function automatic codeword_c make_codeword(input int fault_block, input int fault_kind);
    codeword_c codeword = new();
    block66_t  blocks [4];
    logic      header [BLOCKS];
    logic [255:0] plain [BLOCKS];
    logic [255:0] scrambled [BLOCKS];
    logic [39:0]  crc;
    logic [127:0] parity [PARITY_WORDS];
    logic         stream [BLOCKS * 256];
    int           position;
    int           first_control;
    logic         feedback;
    logic         line_bit;
    bit           fault_pending;

    fault_pending = fault_kind == 2 && fault_block >= 0;

    for (int block_index = 0; block_index < BLOCKS; block_index++) begin
      for (int k = 0; k < 4; k++) begin
        blocks[k] = next_block();
        codeword.mac[4*block_index+k] = expected_word(blocks[k]);
      end

      // transcode
      first_control = 4;
      for (int k = 3; k >= 0; k--) begin
        if (blocks[k].control) begin
          first_control = k;
        end
      end
      plain[block_index] = '0;
      if (first_control == 4) begin
        header[block_index] = 1'b1;
        for (int k = 0; k < 4; k++) begin
          plain[block_index][64*k +: 64] = blocks[k].bits;
        end
      end else begin
        header[block_index] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          plain[block_index][k] = ~blocks[k].control;
        end
        position = 4;
        for (int k = 0; k < 4; k++) begin
          if (k == first_control) begin
            plain[block_index][position +: 4] = blocks[k].bits[7:4];
            plain[block_index][position+4 +: 56] = blocks[k].bits[63:8];
            position += 60;
          end else begin
            plain[block_index][position +: 64] = blocks[k].bits;
            position += 64;
          end
        end
      end

      // inject a block fault
      if (block_index == fault_block && fault_kind == 1) begin
        header[block_index] = 1'b0;
        plain[block_index] = {{random64(), random64(), random64(), random64()}} | 256'hF;
        for (int k = 0; k < 4; k++) begin
          codeword.mac[4*block_index+k] = ERROR_WORD;
        end
      end
      if (block_index >= fault_block && fault_pending && first_control < 4) begin
        fault_pending = 1'b0;
        plain[block_index][4+64*first_control +: 4] = 4'h0;
        codeword.mac[4*block_index+first_control] = ERROR_WORD;
      end
    end

    // scramble the payload stream of the codeword, starting from zero
    for (int n = 0; n < BLOCKS * 256; n++) begin
      stream[n] = plain[n/256][n%256] ^ (n >= 39 ? stream[n-39] : 1'b0) ^ (n >= 58 ? stream[n-58] : 1'b0);
      scrambled[n/256][n%256] = stream[n];
    end

    // line bits and CRC
    crc = '0;
    for (int block_index = 0; block_index < BLOCKS; block_index++) begin
      for (int b = -1; b < 256; b++) begin
        line_bit = (b < 0) ? header[block_index] : scrambled[block_index][b];
        codeword.line_bits.push_back(line_bit);
        feedback = line_bit ^ crc[39];
        crc = {crc[38:0], 1'b0} ^ (feedback ? CRC_POLY : 40'd0);
      end
    end
    for (int b = 0; b < CRC_BITS; b++) begin
      codeword.line_bits.push_back(crc[b]);
    end
    for (int p = 0; p < PARITY_WORDS; p++) begin
      parity[p] = {random64(), random64()};
      for (int b = 0; b < 128; b++) begin
        codeword.line_bits.push_back(parity[p][b]);
      end
    end

    // words as the aligner writes them
    codeword.words[0] = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      codeword.words[0][i] = header[i];
      codeword.words[2+2*i] = scrambled[i][127:0];
      codeword.words[3+2*i] = scrambled[i][255:128];
    end
    codeword.words[0][95:56] = crc;
    codeword.words[1] = parity[0];
    for (int p = 1; p < PARITY_WORDS; p++) begin
      codeword.words[113+p] = parity[p];
    end

    codeword.leading_idles = 0;
    while (codeword.leading_idles < 4 * BLOCKS && codeword.mac[codeword.leading_idles] == IDLE_WORD) begin
      codeword.leading_idles++;
    end
    return codeword;
  endfunction

  // ---------------------------------------------------------------- line side

  bit        line_queue [$];
  codeword_c expected_codewords [$];
  int        bursts_sent = 0;
  int        codewords_sent = 0;

  task automatic push_pattern(input logic [63:0] pattern, input int flips);
    logic [63:0] bits;
    logic [63:0] flipped;
    int          position;
    bits = pattern;
    flipped = '0;
    while ($countones(flipped) < flips) begin
      position = $urandom_range(0, 63);
      flipped[position] = 1'b1;
    end
    bits ^= flipped;
    for (int b = 0; b < 64; b++) begin
      line_queue.push_back(bits[b]);
    end
  endtask

  // Queue a burst; start_flips and end_flips corrupt the delimiters, up to the threshold.
  task automatic send_burst(input int codewords, input int start_flips, input int end_flips,
                            input int fault_codeword, input int fault_kind);
    codeword_c codeword;
    repeat ($urandom_range(40, 140)) begin
      line_queue.push_back(1'($urandom));
    end
    push_pattern(START_DELIMITER, start_flips);
    for (int c = 0; c < codewords; c++) begin
      codeword = make_codeword(c == fault_codeword ? $urandom_range(0, BLOCKS - 1) : -1, fault_kind);
      if (inject == "line" && bursts_sent == 0 && c == 1) begin
        codeword.line_bits[3000] = ~codeword.line_bits[3000];
      end
      foreach (codeword.line_bits[b]) begin
        line_queue.push_back(codeword.line_bits[b]);
      end
      expected_codewords.push_back(codeword);
      codewords_sent++;
    end
    push_pattern(END_DELIMITER, end_flips);
    bursts_sent++;
    $display("%t burst %0d queued: %0d codewords at %s, delimiter errors %0d and %0d", $realtime,
             bursts_sent, codewords, rate_10g ? "10G" : "25G", start_flips, end_flips);
  endtask

  task automatic drive_line();
    logic [31:0] word;
    for (int b = 0; b < 32; b++) begin
      word[b] = (line_queue.size() > 0) ? line_queue.pop_front() : 1'($urandom);
    end
    serdes_rxd <= word;
  endtask

  always @(negedge clk_l25) begin
    if (!rate_10g) begin
      drive_line();
    end
  end

  always @(negedge clk_l10) begin
    if (rate_10g) begin
      drive_line();
    end
  end

  // ---------------------------------------------------------------- stand-in top

  logic [128:0] egress_queue [$];
  codeword_c    expected_payloads [$];
  logic [127:0] received [CODEWORD_WORDS];
  bit           collecting = 1'b0;
  int           ingress_position = 0;
  int           codewords_checked = 0;
  int           payloads_sent = 0;
  int           delimiters = 0;
  int           burst_ends = 0;
  int           overflows = 0;
  int           payloads_dropped = 0;
  bit           egress_was_ready = 1'b0;
  int           stall_cycles = 0;

  function automatic int line_index(input int position);
    if (position < 2 * BLOCKS) begin
      return position + FIRST_LINE_WORD;
    end else if (position < 2 * BLOCKS + 2) begin
      return position - 2 * BLOCKS;
    end
    return position;
  endfunction

  task automatic check_ingress();
    codeword_c codeword;
    int        index;
    if (expected_codewords.size() == 0) begin
      fail($sformatf("ingress word %0d with no codeword expected", ing_index));
      return;
    end
    codeword = expected_codewords[0];
    index = line_index(ingress_position);
    if (int'(ing_index) != index || ing_data != codeword.words[index]) begin
      fail($sformatf("ingress word %0d: got index %0d data %h, expected %h", index, ing_index, ing_data,
                     codeword.words[index]));
    end
    ingress_position++;
    if (ingress_position == CODEWORD_WORDS) begin
      ingress_position = 0;
      codewords_checked++;
      expected_payloads.push_back(expected_codewords.pop_front());
    end
  endtask

  // Loop the ingress words back as decoded payloads: row 0's low word first, then words 2 to 113.
  task automatic collect_ingress();
    logic [127:0] word;
    if (ing_index == FIRST_LINE_WORD) begin
      collecting = 1'b1;
    end
    if (!collecting) begin
      return;
    end
    received[ing_index] = ing_data;
    if (ing_index == LAST_LINE_WORD) begin
      collecting = 1'b0;
      payloads_sent++;
      egress_queue.push_back({1'b1, received[0]});
      for (int index = FIRST_LINE_WORD; index < FIRST_LINE_WORD + 2 * BLOCKS; index++) begin
        word = received[index];
        if (inject == "payload" && payloads_sent == 2 && index == 9) begin
          word[77] = ~word[77];
        end
        egress_queue.push_back({1'b0, word});
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (started && $isunknown({ing_valid, ing_index, ing_data, line_ready, egr_ready, mac_ready, evt_delimiter,
                               evt_burst_end, evt_overflow, scan_out})) begin
      fail("unknown value on a core-side output");
    end
    if (evt_delimiter) begin
      delimiters++;
    end
    if (evt_burst_end) begin
      burst_ends++;
    end
    if (evt_overflow) begin
      overflows++;
    end

    if (ing_valid) begin
      if (checking) begin
        check_ingress();
      end
      collect_ingress();
    end
    if (!line_ready) begin
      collecting = 1'b0;
    end

    // send payload words while egr_ready allows, and drop them as the top's flush does
    if (egr_valid && egress_was_ready) begin
      void'(egress_queue.pop_front());
    end
    if (!mac_ready || !rst_core_n) begin
      egress_queue.delete();
      collecting = 1'b0;
    end
    if (inject == "gap" && payloads_sent == 1 && egress_queue.size() == 60 && stall_cycles == 0) begin
      stall_cycles = 300;
    end
    if (stall_cycles > 0) begin
      stall_cycles--;
    end
    egr_valid <= egress_queue.size() > 0 && stall_cycles == 0;
    egr_first <= egress_queue.size() > 0 ? egress_queue[0][128] : 1'b0;
    egr_data <= egress_queue.size() > 0 ? egress_queue[0][127:0] : '0;
    egress_was_ready = egr_ready;
  end

  // ---------------------------------------------------------------- MAC side

  bit        mac_in_payload = 1'b0;
  int        mac_position = 0;
  int        idle_run = 0;
  int        payloads_checked = 0;
  int        mac_words_checked = 0;

  // Idle words may fill the gaps between payloads, so a payload is found by its first word that is
  // not idle, with at least as many idle words before it as the payload starts with.
  always @(negedge dut.mac_clock) begin
    logic [71:0] word;
    codeword_c   payload;
    word = {mac_rxc, mac_rxd};
    if (started && $isunknown(word)) begin
      fail("unknown value on the MAC outputs");
    end
    if (checking) begin
      if (!mac_in_payload) begin
        if (word == IDLE_WORD) begin
          idle_run++;
        end else if (expected_payloads.size() == 0) begin
          fail($sformatf("MAC word %h with no payload expected", word));
        end else begin
          payload = expected_payloads[0];
          if (idle_run < payload.leading_idles || word != payload.mac[payload.leading_idles]) begin
            fail($sformatf("payload start: got %h after %0d idles, expected %h after %0d", word, idle_run,
                           payload.mac[payload.leading_idles], payload.leading_idles));
          end
          mac_in_payload = 1'b1;
          mac_position = payload.leading_idles + 1;
          mac_words_checked++;
        end
      end else begin
        payload = expected_payloads[0];
        if (word != payload.mac[mac_position]) begin
          fail($sformatf("payload %0d MAC word %0d: got %h, expected %h", payloads_checked, mac_position,
                         word, payload.mac[mac_position]));
        end
        mac_position++;
        mac_words_checked++;
      end
      if (mac_in_payload && mac_position == 4 * BLOCKS) begin
        void'(expected_payloads.pop_front());
        mac_in_payload = 1'b0;
        idle_run = 0;
        payloads_checked++;
      end
    end
  end

  // ---------------------------------------------------------------- clock pulse monitors

  real     line_limit_ps = LINE_SHORTEST_PS;
  real     mac_limit_ps = MAC_SHORTEST_PS;
  realtime line_last_edge = 0.0;
  realtime mac_last_edge = 0.0;
  real     line_shortest_ps = 1.0e9;
  real     mac_shortest_ps = 1.0e9;
  real     line_phase_ps = 0.0;
  real     mac_phase_ps = 0.0;
  int      line_edges = 0;
  int      mac_edges = 0;

  always @(dut.line_clock) begin
    if (line_edges > 0) begin
      line_phase_ps = ($realtime - line_last_edge) * 1000.0;
      if (line_phase_ps < line_shortest_ps) begin
        line_shortest_ps = line_phase_ps;
      end
      if (line_phase_ps < line_limit_ps - 0.5) begin
        fail($sformatf("line clock %s phase of %.1f ps", dut.line_clock ? "low" : "high", line_phase_ps));
      end
    end
    line_last_edge = $realtime;
    line_edges++;
  end

  always @(dut.mac_clock) begin
    if (mac_edges > 0) begin
      mac_phase_ps = ($realtime - mac_last_edge) * 1000.0;
      if (mac_phase_ps < mac_shortest_ps) begin
        mac_shortest_ps = mac_phase_ps;
      end
      if (mac_phase_ps < mac_limit_ps - 0.5) begin
        fail($sformatf("MAC clock %s phase of %.1f ps", dut.mac_clock ? "low" : "high", mac_phase_ps));
      end
    end
    mac_last_edge = $realtime;
    mac_edges++;
  end

  // both muxed clocks must run at the selected rate
  task automatic check_rates();
    real line_expected;
    real mac_expected;
    line_expected = (rate_10g ? LINE_10_HALF : LINE_25_HALF) * 1000.0;
    mac_expected = (rate_10g ? MAC_10_HALF : MAC_25_HALF) * 1000.0;
    repeat (4) @(posedge dut.line_clock);
    if (line_phase_ps < line_expected - 1.0 || line_phase_ps > line_expected + 1.0) begin
      fail($sformatf("line clock phase %.1f ps, expected %.1f", line_phase_ps, line_expected));
    end
    repeat (4) @(posedge dut.mac_clock);
    if (mac_phase_ps < mac_expected - 1.0 || mac_phase_ps > mac_expected + 1.0) begin
      fail($sformatf("MAC clock phase %.1f ps, expected %.1f", mac_phase_ps, mac_expected));
    end
  endtask

  // ---------------------------------------------------------------- sequence

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_drained(input string what);
    int waited = 0;
    while ((expected_codewords.size() > 0 || expected_payloads.size() > 0 || mac_in_payload)
           && waited < 40000) begin
      wait_core(1);
      waited++;
    end
    if (waited == 40000) begin
      fail($sformatf("%s: %0d codewords and %0d payloads still expected", what, expected_codewords.size(),
                     expected_payloads.size()));
    end else begin
      $display("%t %s: %0d codewords and %0d payloads checked so far", $realtime, what, codewords_checked,
               payloads_checked);
    end
  endtask

  task automatic switch_rate();
    int waited = 0;
    checking = 1'b0;
    rate_10g = ~rate_10g;
    cfg_rate_10g = rate_10g;
    line_queue.delete();
    $display("%t switching to %s under traffic", $realtime, rate_10g ? "10G" : "25G");
    while (line_ready || mac_ready) begin
      wait_core(1);
    end
    while (!(line_ready && mac_ready) && waited < 20000) begin
      wait_core(1);
      waited++;
    end
    if (waited == 20000) begin
      fail("line_ready and mac_ready did not return after the switch");
    end
    $display("%t switch done after %0d core cycles", $realtime, waited);
    check_rates();

    // let the flushed domains settle, then expect only new traffic
    wait_core(400);
    payloads_dropped += expected_payloads.size();
    expected_codewords.delete();
    expected_payloads.delete();
    egress_queue.delete();
    ingress_position = 0;
    mac_in_payload = 1'b0;
    idle_run = 0;
    checking = 1'b1;
  endtask

  // Reset one domain in mid-traffic. A line reset cuts the burst, so the rest of it is dropped from the
  // line. A MAC or core reset leaves the burst running, and checking resumes after it has drained.
  task automatic reset_in_traffic(input string domain);
    int waited = 0;
    checking = 1'b0;
    $display("%t %s reset under traffic", $realtime, domain);
    if (domain == "line") begin
      line_queue.delete();
      rst_line_n = 1'b0;
    end else if (domain == "MAC") begin
      rst_mac_n = 1'b0;
    end else begin
      rst_core_n = 1'b0;
    end
    #37;
    @(negedge clk_core);
    rst_line_n = 1'b1;
    rst_mac_n = 1'b1;
    rst_core_n = 1'b1;
    while (!(line_ready && mac_ready) && waited < 20000) begin
      wait_core(1);
      waited++;
    end
    if (waited == 20000) begin
      fail($sformatf("line_ready and mac_ready did not return after the %s reset", domain));
    end
    while (line_queue.size() > 0) begin
      wait_core(1);
    end
    wait_core(1000);
    while (egress_queue.size() > 0) begin
      wait_core(1);
    end
    wait_core(800);
    payloads_dropped += expected_payloads.size();
    expected_codewords.delete();
    expected_payloads.delete();
    ingress_position = 0;
    mac_in_payload = 1'b0;
    idle_run = 0;
    checking = 1'b1;
    $display("%t checking again", $realtime);
  endtask

  task automatic wait_second_payload(input int payloads_before);
    while (!(payloads_checked == payloads_before + 1 && mac_in_payload && mac_position > 100)) begin
      wait_core(1);
    end
  endtask

  initial begin
    int seed;
    int expected_delimiters;
    int expected_burst_ends;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "none";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (inject == "pulse") begin
      line_limit_ps = 700.0;
    end
    $timeformat(-9, 1, " ns", 10);
    $display("slice bench: test %s, inject %s, seed %0d, FIFO_DEPTH %0d", test_name, inject, seed,
             dut.FIFO_DEPTH);

    // reset, then enable the channel at 25G
    #20;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    rst_mac_n = 1'b1;
    cfg_threshold = 4'd4;
    wait_core(10);
    cfg_enable = 1'b1;
    while (!(line_ready && mac_ready)) begin
      wait_core(1);
    end
    $display("%t line and MAC domains ready", $realtime);
    started = 1'b1;
    check_rates();
    checking = 1'b1;

    if (test_name == "switch") begin
      send_burst(3, 2, 1, -1, 0);
      wait_drained("burst 1 at 25G");

      // cut a burst by a switch to 10G in the middle of its second payload
      send_burst(4, 0, 0, -1, 0);
      while (!(payloads_checked == 4 && mac_in_payload && mac_position > 100)) begin
        wait_core(1);
      end
      switch_rate();
      send_burst(2, 1, 3, -1, 0);
      wait_drained("burst 3 at 10G");

      // and back
      send_burst(3, 0, 0, -1, 0);
      while (!(payloads_checked == 7 && mac_in_payload && mac_position > 100)) begin
        wait_core(1);
      end
      switch_rate();
      send_burst(2, 4, 4, 1, 2);
      wait_drained("burst 5 at 25G");
      expected_delimiters = 5;
      expected_burst_ends = 3;
    end else if (test_name == "resets") begin
      send_burst(3, 1, 2, -1, 0);
      wait_drained("burst 1");
      send_burst(4, 0, 0, -1, 0);
      wait_second_payload(payloads_checked);
      reset_in_traffic("line");
      send_burst(3, 0, 0, -1, 0);
      wait_second_payload(payloads_checked);
      reset_in_traffic("MAC");
      send_burst(4, 0, 0, -1, 0);
      wait_second_payload(payloads_checked);
      reset_in_traffic("core");
      send_burst(2, 2, 2, -1, 0);
      wait_drained("burst 5");
      expected_delimiters = 5;
      expected_burst_ends = 4;
    end else begin
      send_burst(3, 4, 4, 1, 1);
      wait_drained("burst 1");
      send_burst(2, 0, 2, 0, 2);
      send_burst(2, 3, 0, -1, 0);
      wait_drained("bursts 2 and 3");
      expected_delimiters = 3;
      expected_burst_ends = 3;
    end

    wait_core(100);
    if (delimiters != expected_delimiters || burst_ends != expected_burst_ends || overflows != 0) begin
      fail($sformatf("events: %0d delimiters, %0d burst ends, %0d overflows; expected %0d, %0d, 0", delimiters,
                     burst_ends, overflows, expected_delimiters, expected_burst_ends));
    end
    if (codewords_checked == 0 || payloads_checked + payloads_dropped != codewords_checked) begin
      fail($sformatf("%0d codewords checked at ingress, %0d payloads at the MAC, %0d dropped by switches",
                     codewords_checked, payloads_checked, payloads_dropped));
    end
    $display("checked: %0d codewords, %0d payloads, %0d MAC words, %0d line edges, %0d MAC edges",
             codewords_checked, payloads_checked, mac_words_checked, line_edges, mac_edges);
    $display("shortest phases: line clock %.1f ps (limit %.1f), MAC clock %.1f ps (limit %.1f)",
             line_shortest_ps, line_limit_ps, mac_shortest_ps, mac_limit_ps);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #60us;
    $display("BENCH FAIL: watchdog at %t", $realtime);
    $finish;
  end

endmodule
