// Line-side units testbench

module line_tb;

  localparam int CODEWORD_BITS = rxpcs_pkg::CODEWORD_BITS;
  localparam int BLOCK_BITS = rxpcs_pkg::BLOCK_BITS;
  localparam int BLOCKS = rxpcs_pkg::BLOCKS;
  localparam int CRC_BITS = rxpcs_pkg::CRC_BITS;
  localparam int CRC_START = BLOCKS * BLOCK_BITS;
  localparam int PARITY_START = CRC_START + CRC_BITS;
  localparam logic [63:0] START_PATTERN = rxpcs_pkg::START_DELIMITER;
  localparam logic [63:0] END_PATTERN = rxpcs_pkg::END_DELIMITER;
  localparam int LATENCY = 3;
  localparam int FIRST_SEED = 1;
  localparam int SEED_TRIES = 10;
  localparam int MAX_REPORTS = 10;

  typedef enum int {ITEM_START, ITEM_WORD, ITEM_END} item_kind_t;

  typedef struct {
    item_kind_t   kind;
    int           index;
    logic [127:0] data;
  } item_t;

  typedef struct {
    int first_bit;
    int codewords;
  } burst_t;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [31:0]  rxd;
  logic [3:0]   threshold;
  logic         enable;
  logic [31:0]  line_data;
  logic         hit;
  logic [4:0]   hit_offset;
  logic         word_valid;
  logic [127:0] word_data;
  logic [7:0]   word_index;
  logic         evt_delimiter;
  logic         evt_burst_end;

  delimiter_correlator u_correlator (
    .clk        (clk),
    .rst_n      (rst_n),
    .rxd        (rxd),
    .threshold  (threshold),
    .data_out   (line_data),
    .hit        (hit),
    .hit_offset (hit_offset)
  );

  block_aligner u_aligner (
    .clk           (clk),
    .rst_n         (rst_n),
    .data_in       (line_data),
    .hit           (hit),
    .hit_offset    (hit_offset),
    .enable        (enable),
    .threshold     (threshold),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_index    (word_index),
    .evt_delimiter (evt_delimiter),
    .evt_burst_end (evt_burst_end)
  );

  always #620 clk = ~clk;

  // stream generator and the expected behaviour of both units
  class line_stream;

    // stream under test, one word per line cycle
    bit         stream [$];
    bit [31:0]  words [$];
    bit         enable_at [$];
    bit [3:0]   threshold_at [$];
    int         change_bit [$];
    bit         change_enable [$];
    bit [3:0]   change_threshold [$];
    bit [3:0]   current_threshold;
    bit [63:0]  random_state;

    // expectations
    burst_t     intended [$];
    burst_t     modeled [$];
    item_t      expected [$];
    bit         correlator_hit [$];
    int         correlator_offset [$];
    int         problems;

    // random numbers, xorshift64
    function bit [63:0] next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % 64'(unsigned'(high - low + 1)));
    endfunction

    // stream building
    function void set_line(bit line_enable, bit [3:0] line_threshold);
      current_threshold = line_threshold;
      change_bit.push_back(stream.size());
      change_enable.push_back(line_enable);
      change_threshold.push_back(line_threshold);
    endfunction

    function void append_random(int count);
      for (int i = 0; i < count; i++) begin
        stream.push_back(next_random() >> 63 != 64'd0);
      end
    endfunction

    function void append_pattern(logic [63:0] pattern, int flips);
      logic [63:0] value;
      logic [63:0] flipped;
      int          position;
      value = pattern;
      flipped = '0;
      for (int i = 0; i < flips; i++) begin
        do begin
          position = random_range(0, 63);
        end while (flipped[position]);
        flipped[position] = 1'b1;
        value[position] = ~value[position];
      end
      for (int i = 0; i < 64; i++) begin
        stream.push_back(value[i]);
      end
    endfunction

    // random gap, lengthened so that the codeword starts at bit offset within its word
    function void append_gap(int offset, int low, int high);
      int length;
      length = random_range(low, high);
      while ((stream.size() + length + 64) % 32 != offset) begin
        length++;
      end
      append_random(length);
    endfunction

    // gap, start delimiter, codewords of random content, end delimiter
    function void add_burst(int offset, int start_flips, int codewords, int end_flips, int gap_low, int gap_high, bit found);
      burst_t burst;
      append_gap(offset, gap_low, gap_high);
      append_pattern(START_PATTERN, start_flips);
      burst.first_bit = stream.size();
      burst.codewords = codewords;
      append_random(codewords * CODEWORD_BITS);
      append_pattern(END_PATTERN, end_flips);
      if (found) begin
        intended.push_back(burst);
      end
    endfunction

    // After a missed end delimiter the aligner takes the delimiter and what follows as one more codeword.
    function void add_missed_end(int end_flips);
      append_random(CODEWORD_BITS - 64);
      append_pattern(END_PATTERN, end_flips);
      intended[intended.size() - 1].codewords++;
    endfunction

    // A 65-bit pattern that is within threshold 15 of the start delimiter at two adjacent offsets.
    function void add_double_burst(int offset, int codewords, int end_flips);
      burst_t     burst;
      logic [64:0] pattern;
      int          changes;
      int          given;
      changes = 0;
      for (int i = 1; i < 64; i++) begin
        if (START_PATTERN[i] != START_PATTERN[i-1]) begin
          changes++;
        end
      end
      if (changes > 30) begin
        $display("FAIL: the start delimiter has %0d changes, so no double match within 15 exists", changes);
        problems++;
      end
      pattern[0] = START_PATTERN[0];
      pattern[64] = START_PATTERN[63];
      given = 0;
      for (int i = 1; i < 64; i++) begin
        if (START_PATTERN[i] == START_PATTERN[i-1]) begin
          pattern[i] = START_PATTERN[i];
        end else if (given < changes / 2) begin
          pattern[i] = START_PATTERN[i-1];
          given++;
        end else begin
          pattern[i] = START_PATTERN[i];
        end
      end
      append_gap(offset, 40, 200);
      append_pattern(pattern[63:0], 0);
      burst.first_bit = stream.size();
      burst.codewords = codewords;
      stream.push_back(pattern[64]);
      append_random(codewords * CODEWORD_BITS - 1);
      append_pattern(END_PATTERN, end_flips);
      intended.push_back(burst);
    endfunction

    // Continue the end delimiter with the start delimiter from bit skipped on, so that a start delimiter
    // with at most skipped errors overlaps the end delimiter's last bits.
    function void append_overlapping_start(int skipped);
      for (int i = skipped; i < 64; i++) begin
        stream.push_back(START_PATTERN[i]);
      end
    endfunction

    // two codewords, with enable falling in the second
    function void add_burst_enable_falls(int offset);
      burst_t burst;
      append_gap(offset, 64, 300);
      append_pattern(START_PATTERN, 0);
      burst.first_bit = stream.size();
      burst.codewords = 2;
      append_random(CODEWORD_BITS + CODEWORD_BITS / 2);
      set_line(1'b0, current_threshold);
      append_random(CODEWORD_BITS - CODEWORD_BITS / 2);
      append_pattern(END_PATTERN, 0);
      intended.push_back(burst);
    endfunction

    // Disable, change the threshold and enable again, away from any burst.
    function void retune(bit [3:0] line_threshold);
      set_line(1'b0, current_threshold);
      append_random(12 * 32);
      set_line(1'b0, line_threshold);
      append_random(12 * 32);
      set_line(1'b1, line_threshold);
    endfunction

    function void build_stream(int seed);
      int order [32];
      int swap;
      int pick;
      stream.delete();
      change_bit.delete();
      change_enable.delete();
      change_threshold.delete();
      intended.delete();
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      set_line(1'b1, 4'd4);

      // Open with delimiter bits 1 to 63. With bit 31 of the last word driven in reset, which is delimiter bit 63,
      // this is a start delimiter at offset 31 of word 1 that must not give a hit.
      if (START_PATTERN[0] != START_PATTERN[63]) begin
        $display("FAIL: start delimiter bits 0 and 63 differ, so the reset case does not hold");
        problems++;
      end
      for (int i = 1; i < 64; i++) begin
        stream.push_back(START_PATTERN[i]);
      end

      // every offset at the reset threshold, some back to back
      for (int i = 0; i < 32; i++) begin
        order[i] = i;
      end
      for (int i = 31; i > 0; i--) begin
        pick = random_range(0, i);
        swap = order[i];
        order[i] = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < 32; i++) begin
        if (i % 4 == 3) begin
          add_burst(order[i], random_range(0, 4), random_range(1, 3), random_range(0, 4), 0, 0, 1'b1);
        end else begin
          add_burst(order[i], random_range(0, 4), random_range(1, 3), random_range(0, 4), 64, 600, 1'b1);
        end
      end

      // delimiter errors at the threshold and one beyond
      add_burst(random_range(0, 31), 4, 1, 4, 64, 300, 1'b1);
      add_burst(random_range(0, 31), 5, 1, 0, 64, 300, 1'b0);
      add_burst(random_range(0, 31), 0, 2, 5, 64, 300, 1'b1);
      add_missed_end(4);

      // a start delimiter that overlaps the end delimiter, refused in the cycle after the check
      add_burst(random_range(2, 31), 0, 1, 0, 64, 300, 1'b1);
      append_overlapping_start(2);
      add_burst(random_range(0, 31), 0, 1, 0, 40, 100, 1'b1);

      // threshold 0
      retune(4'd0);
      add_burst(random_range(0, 31), 0, 1, 0, 64, 300, 1'b1);
      add_burst(random_range(0, 31), 1, 1, 0, 64, 300, 1'b0);
      add_burst(random_range(0, 31), 0, 1, 1, 0, 0, 1'b1);
      add_missed_end(0);

      // threshold 15, with double matches split at each level of the offset priority
      retune(4'd15);
      add_burst(random_range(0, 31), 15, 1, 15, 64, 300, 1'b1);
      add_burst(random_range(0, 31), 16, 1, 0, 64, 300, 1'b0);
      add_double_burst(0, 1, 15);
      add_double_burst(1, 1, 15);
      add_double_burst(3, 1, 15);
      add_double_burst(7, 1, 15);
      add_double_burst(15, 1, 15);
      add_burst(random_range(0, 31), 15, 1, 16, 0, 0, 1'b1);
      add_missed_end(15);

      // enable low across a burst, then falling during one
      retune(4'd7);
      add_burst(random_range(0, 31), 0, 1, 0, 64, 300, 1'b1);
      set_line(1'b0, 4'd7);
      add_burst(random_range(0, 31), 0, 1, 0, 64, 300, 1'b0);
      append_random(12 * 32);
      set_line(1'b1, 4'd7);
      add_burst_enable_falls(random_range(0, 31));
      add_burst(random_range(0, 31), 0, 1, 0, 0, 40, 1'b0);
      append_random(12 * 32);
      set_line(1'b1, 4'd7);

      // random bursts, back to back
      for (int i = 0; i < 6; i++) begin
        add_burst(random_range(0, 31), random_range(0, 7), random_range(1, 3), random_range(0, 7), 0, 40, 1'b1);
      end
      append_random(64 * 32);
    endfunction

    // pack the stream into line words with the enable and threshold of each cycle
    function void pack_words();
      bit [31:0] word;
      int        change;
      words.delete();
      enable_at.delete();
      threshold_at.delete();
      change = 0;
      for (int w = 0; w < stream.size() / 32; w++) begin
        for (int i = 0; i < 32; i++) begin
          word[i] = stream[32*w + i];
        end
        while (change + 1 < change_bit.size() && change_bit[change + 1] <= 32 * w) begin
          change++;
        end
        words.push_back(word);
        enable_at.push_back(change_enable[change]);
        threshold_at.push_back(change_threshold[change]);
      end
    endfunction

    // stream bits from position, 0 past the end
    function logic [63:0] bits64(int position);
      logic [95:0] span;
      int          first;
      first = position / 32;
      span = '0;
      for (int i = 0; i < 3; i++) begin
        if (first + i < words.size()) begin
          span[32*i +: 32] = words[first + i];
        end
      end
      return 64'(span >> (position % 32));
    endfunction

    function logic [127:0] bits128(int position);
      return {bits64(position + 64), bits64(position)};
    endfunction

    function int mismatches(logic [63:0] pattern, int position);
      return $countones(bits64(position) ^ pattern);
    endfunction

    // word of a codeword at first, as the format gives it
    function logic [127:0] codeword_word(int first, int index);
      logic [127:0] word;
      int           block;
      word = '0;
      if (index == 0) begin
        for (int i = 0; i < BLOCKS; i++) begin
          word[i] = bits64(first + BLOCK_BITS * i)[0];
        end
        word[95:56] = bits64(first + CRC_START)[39:0];
      end else if (index == 1) begin
        word = bits128(first + PARITY_START);
      end else if (index <= 113) begin
        block = (index - 2) / 2;
        word = bits128(first + BLOCK_BITS * block + 1 + 128 * ((index - 2) % 2));
      end else begin
        word = bits128(first + PARITY_START + 128 * (index - 113));
      end
      return word;
    endfunction

    function void push_item(item_kind_t kind, int index, logic [127:0] data);
      item_t item;
      item.kind = kind;
      item.index = index;
      item.data = data;
      expected.push_back(item);
    endfunction

    // correlator: lowest offset in each word whose delimiter is within the threshold
    function void predict_correlator();
      correlator_hit.delete();
      correlator_offset.delete();
      for (int w = 0; w < words.size(); w++) begin
        bit found;
        int offset;
        found = 1'b0;
        offset = 0;
        if (w >= 2 && w + 1 < words.size()) begin
          for (int o = 31; o >= 0; o--) begin
            if (mismatches(START_PATTERN, 32 * w + o - 64) <= int'(threshold_at[w + 1])) begin
              found = 1'b1;
              offset = o;
            end
          end
        end
        correlator_hit.push_back(found);
        correlator_offset.push_back(offset);
      end
    endfunction

    // aligner: hunt, codewords in line order, end delimiter after each codeword
    function void predict_aligner();
      int     w;
      int     hunt_from;
      int     first;
      int     limit;
      bit     hunting;
      bit     in_burst;
      burst_t burst;
      expected.delete();
      modeled.delete();
      w = 2;
      hunt_from = 0;
      limit = words.size() - LATENCY;
      hunting = 1'b1;
      while (hunting) begin
        while (w < limit && !(correlator_hit[w] && enable_at[w + LATENCY] && 32 * w + correlator_offset[w] - 64 >= hunt_from)) begin
          w++;
        end
        if (w >= limit) begin
          hunting = 1'b0;
        end else begin
          first = 32 * w + correlator_offset[w];
          burst.first_bit = first;
          burst.codewords = 0;
          push_item(ITEM_START, 0, '0);
          in_burst = 1'b1;
          while (in_burst) begin
            if (first + CODEWORD_BITS + 64 > 32 * limit) begin
              $display("FAIL: the stream ends during a burst");
              problems++;
              in_burst = 1'b0;
              hunting = 1'b0;
            end else begin
              for (int index = 2; index <= 113; index++) begin
                push_item(ITEM_WORD, index, codeword_word(first, index));
              end
              push_item(ITEM_WORD, 0, codeword_word(first, 0));
              push_item(ITEM_WORD, 1, codeword_word(first, 1));
              for (int index = 114; index <= 133; index++) begin
                push_item(ITEM_WORD, index, codeword_word(first, index));
              end
              burst.codewords++;
              first = first + CODEWORD_BITS;
              if (mismatches(END_PATTERN, first) <= int'(threshold_at[w + 1])) begin
                push_item(ITEM_END, 0, '0);
                hunt_from = first + 64;
                w = hunt_from / 32;
                in_burst = 1'b0;
              end
            end
          end
          modeled.push_back(burst);
        end
      end
    endfunction

    function bit as_intended();
      if (modeled.size() != intended.size()) begin
        return 1'b0;
      end
      for (int i = 0; i < modeled.size(); i++) begin
        if (modeled[i].first_bit != intended[i].first_bit || modeled[i].codewords != intended[i].codewords) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

  endclass

  line_stream model;

  int         errors;
  int         reports;
  int         bursts_seen;
  int         words_seen;
  int         last_word_cycle;
  int         starts_at_check;
  int         starts_pending;
  int         words_withdrawn;
  int         hits_refused;

  function automatic void report(string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      $display("FAIL: %s", text);
    end
    reports++;
  endfunction

  // compare one observed item with the next expected one
  function automatic void observe(int cycle, item_kind_t kind, int index, logic [127:0] data);
    item_t  item;
    burst_t burst;
    if (model.expected.size() == 0) begin
      report($sformatf("cycle %0d: unexpected %s", cycle, kind.name()));
      return;
    end
    item = model.expected.pop_front();
    if (item.kind != kind) begin
      report($sformatf("cycle %0d: %s seen where %s (index %0d) was due", cycle, kind.name(), item.kind.name(), item.index));
    end else if (kind == ITEM_WORD && (item.index != index || item.data != data)) begin
      report($sformatf("cycle %0d: word %0d %h seen where word %0d %h was due", cycle, index, data, item.index, item.data));
    end
    if (kind == ITEM_WORD) begin
      words_seen++;
    end
    if (kind == ITEM_END) begin
      if (bursts_seen < model.modeled.size()) begin
        burst = model.modeled[bursts_seen];
        $display("burst %0d: bit %0d, offset %0d, %0d codewords, %0d words so far, %0d errors",
                 bursts_seen, burst.first_bit, burst.first_bit % 32, burst.codewords, words_seen, errors);
      end
      bursts_seen++;
    end
  endfunction

  // outputs of one cycle, sampled after its opening edge
  function automatic void check_cycle(int cycle);
    int w;
    w = cycle - LATENCY;
    if (w >= 0) begin
      if (line_data !== model.words[w]) begin
        report($sformatf("cycle %0d: data_out %h, expected %h", cycle, line_data, model.words[w]));
      end
      if (hit !== model.correlator_hit[w] || (hit && hit_offset !== 5'(model.correlator_offset[w]))) begin
        report($sformatf("cycle %0d: hit %b offset %0d, expected %b offset %0d",
                         cycle, hit, hit_offset, model.correlator_hit[w], model.correlator_offset[w]));
      end
    end else if (hit !== 1'b0) begin
      report($sformatf("cycle %0d: hit before the window is full", cycle));
    end
    if (evt_burst_end) begin
      observe(cycle, ITEM_END, 0, '0);
    end
    if (evt_delimiter) begin
      observe(cycle, ITEM_START, 0, '0);
    end
    if (word_valid) begin
      if (last_word_cycle == cycle - 1) begin
        report($sformatf("cycle %0d: words in consecutive cycles", cycle));
      end
      last_word_cycle = cycle;
      observe(cycle, ITEM_WORD, int'(word_index), word_data);
    end
  endfunction

  // aligner paths that only back-to-back bursts reach
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_aligner.begin_from_hit && u_aligner.in_burst) begin
        starts_at_check++;
      end
      if (u_aligner.begin_from_pending) begin
        starts_pending++;
      end
      if (u_aligner.take_word && u_aligner.burst_stop) begin
        words_withdrawn++;
      end
      if (hit && enable && u_aligner.end_checking[0] && !u_aligner.hit_after_end) begin
        hits_refused++;
      end
    end
  end

  initial begin
    int seed;
    bit ready;
    errors = 0;
    reports = 0;
    bursts_seen = 0;
    words_seen = 0;
    last_word_cycle = -10;
    starts_at_check = 0;
    starts_pending = 0;
    words_withdrawn = 0;
    hits_refused = 0;

    // build a stream whose delimiters match only where intended
    model = new();
    seed = FIRST_SEED;
    ready = 1'b0;
    while (!ready && seed < FIRST_SEED + SEED_TRIES) begin
      model.build_stream(seed);
      model.pack_words();
      model.predict_correlator();
      model.predict_aligner();
      if (model.as_intended()) begin
        ready = 1'b1;
      end else begin
        $display("stream of seed %0d has a delimiter match where none was intended, trying the next seed", seed);
        seed++;
      end
    end
    if (!ready) begin
      report("no seed gave the intended stream");
    end
    if (model.problems != 0) begin
      report($sformatf("%0d problems in building or modelling the stream", model.problems));
    end
    $display("stream of seed %0d: %0d words, %0d bursts, %0d items expected",
             seed, model.words.size(), model.modeled.size(), model.expected.size());

    // reset, with a start delimiter on the line that must not give a hit
    rst_n = 1'b0;
    rxd = '0;
    enable = 1'b0;
    threshold = 4'd4;
    repeat (2) @(posedge clk);
    @(negedge clk);
    rxd = START_PATTERN[31:0];
    @(negedge clk);
    rxd = START_PATTERN[63:32];
    @(posedge clk);

    // run the stream
    for (int n = 0; n < model.words.size(); n++) begin
      @(negedge clk);
      rst_n = 1'b1;
      rxd = model.words[n];
      enable = model.enable_at[n];
      threshold = model.threshold_at[n];
      @(posedge clk);
      #1;
      check_cycle(n + 1);
      if (n % 10000 == 9999) begin
        $display("cycle %0d: %0d bursts and %0d words checked, %0d errors", n + 1, bursts_seen, words_seen, errors);
      end
    end

    if (model.expected.size() != 0) begin
      report($sformatf("%0d expected items never came, the first a %s", model.expected.size(), model.expected[0].kind.name()));
    end
    $display("starts in the cycle of the end check result: %0d, from a hit held one cycle: %0d", starts_at_check, starts_pending);
    $display("first words withdrawn: %0d, overlapping hits refused: %0d", words_withdrawn, hits_refused);
    if (starts_at_check == 0 || starts_pending == 0 || words_withdrawn == 0 || hits_refused == 0) begin
      report("the stream missed a start path of the aligner");
    end
    $display("%0d cycles, %0d bursts, %0d words, %0d errors", model.words.size(), bursts_seen, words_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
