// Testbench models
package rxpcs_tb_pkg;

  import rxpcs_pkg::*;

  localparam int MAC_WORDS = 4 * BLOCKS;
  localparam int PAYLOAD_BITS = 256;

  typedef struct packed {
    bit        control;
    bit [63:0] value;
  } block_t;

  typedef struct packed {
    bit [7:0]  rxc;
    bit [63:0] rxd;
  } mac_word_t;

  localparam mac_word_t IDLE_WORD = '{rxc: 8'hFF, rxd: {8{XGMII_IDLE}}};
  localparam mac_word_t ERROR_WORD = '{rxc: 8'hFF, rxd: {8{XGMII_ERROR}}};

  localparam bit [7:0] TYPE_IDLE = 8'h1E;
  localparam bit [7:0] TYPE_START = 8'h78;
  localparam bit [7:0] TYPE_SEQUENCE = 8'h4B;

  // Look up block types

  function automatic bit [7:0] restored_type(bit [3:0] nibble);
    case (nibble)
      4'h1: return 8'h1E;
      4'h2: return 8'h2D;
      4'h3: return 8'h33;
      4'h4: return 8'h4B;
      4'h5: return 8'h55;
      4'h6: return 8'h66;
      4'h7: return 8'h78;
      4'h8: return 8'h87;
      4'h9: return 8'h99;
      4'hA: return 8'hAA;
      4'hB: return 8'hB4;
      4'hC: return 8'hCC;
      4'hD: return 8'hD2;
      4'hE: return 8'hE1;
      4'hF: return 8'hFF;
      default: return 8'h00;
    endcase
  endfunction

  function automatic bit [7:0] terminate_type(int lane);
    return restored_type(4'(8 + lane));
  endfunction

  function automatic int terminate_lane(bit [7:0] kind);
    for (int lane = 0; lane < 8; lane++) begin
      if (terminate_type(lane) == kind) begin
        return lane;
      end
    end
    return -1;
  endfunction

  function automatic bit is_idle(mac_word_t word);
    return word == IDLE_WORD;
  endfunction

  function automatic string word_text(mac_word_t word);
    return $sformatf("%02h_%016h", word.rxc, word.rxd);
  endfunction

  // Decode one 66b block to a MAC word

  function automatic mac_word_t mac_of_block(block_t block);
    mac_word_t word;
    bit [7:0] kind;
    int last;

    if (!block.control) begin
      word.rxc = 8'h00;
      word.rxd = block.value;
      return word;
    end

    kind = block.value[7:0];
    word = ERROR_WORD;
    last = terminate_lane(kind);
    if (kind == TYPE_IDLE) begin
      for (int lane = 0; lane < 8; lane++) begin
        word.rxd[8*lane +: 8] = (block.value[8 + 7*lane +: 7] == 7'd0) ? XGMII_IDLE : XGMII_ERROR;
      end
    end else if (kind == TYPE_START) begin
      word.rxd = {block.value[63:8], XGMII_START};
      word.rxc = 8'h01;
    end else if (kind == TYPE_SEQUENCE) begin
      word.rxd = {{4{XGMII_IDLE}}, block.value[31:8], XGMII_SEQUENCE};
      word.rxc = 8'hF1;
    end else if (last >= 0) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane < last) begin
          word.rxd[8*lane +: 8] = block.value[8*(lane + 1) +: 8];
          word.rxc[lane] = 1'b0;
        end else begin
          word.rxd[8*lane +: 8] = (lane == last) ? XGMII_TERMINATE : XGMII_IDLE;
          word.rxc[lane] = 1'b1;
        end
      end
    end
    return word;
  endfunction

  // Transcode four 66b blocks to 257b and back

  function automatic void encode_group(input block_t blocks[4], output bit header, output bit [255:0] data);
    bit [3:0] flags;
    int first;
    int position;

    for (int k = 0; k < 4; k++) begin
      flags[k] = !blocks[k].control;
    end
    data = '0;
    if (flags == 4'hF) begin
      header = 1'b1;
      for (int k = 0; k < 4; k++) begin
        data[64*k +: 64] = blocks[k].value;
      end
      return;
    end

    header = 1'b0;
    data[3:0] = flags;
    first = 0;
    while (flags[first]) begin
      first++;
    end
    position = 4;
    for (int k = 0; k < 4; k++) begin
      if (k == first) begin
        data[position +: 4] = blocks[k].value[7:4];
        data[position + 4 +: 56] = blocks[k].value[63:8];
        position += 60;
      end else begin
        data[position +: 64] = blocks[k].value;
        position += 64;
      end
    end
  endfunction

  function automatic void decode_group(input bit header, input bit [255:0] data, output mac_word_t words[4]);
    bit [3:0] flags;
    int first;
    int position;
    block_t block;
    bit [3:0] nibble;

    if (header) begin
      for (int k = 0; k < 4; k++) begin
        block.control = 1'b0;
        block.value = data[64*k +: 64];
        words[k] = mac_of_block(block);
      end
      return;
    end

    flags = data[3:0];
    if (flags == 4'hF) begin
      for (int k = 0; k < 4; k++) begin
        words[k] = ERROR_WORD;
      end
      return;
    end

    first = 0;
    while (flags[first]) begin
      first++;
    end
    position = 4;
    for (int k = 0; k < 4; k++) begin
      if (k == first) begin
        nibble = data[position +: 4];
        block.control = 1'b1;
        block.value = {data[position + 4 +: 56], restored_type(nibble)};
        words[k] = (nibble == 4'd0) ? ERROR_WORD : mac_of_block(block);
        position += 60;
      end else begin
        block.control = !flags[k];
        block.value = data[position +: 64];
        words[k] = mac_of_block(block);
        position += 64;
      end
    end
  endfunction

  // Scramble and check a codeword

  function automatic void scramble(ref bit [255:0] blocks[BLOCKS]);
    bit [57:0] history;
    bit value;

    history = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      for (int k = 0; k < PAYLOAD_BITS; k++) begin
        value = blocks[i][k] ^ history[38] ^ history[57];
        history = {history[56:0], value};
        blocks[i][k] = value;
      end
    end
  endfunction

  function automatic void descramble(ref bit [255:0] blocks[BLOCKS]);
    bit [57:0] history;
    bit value;

    history = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      for (int k = 0; k < PAYLOAD_BITS; k++) begin
        value = blocks[i][k];
        blocks[i][k] = value ^ history[38] ^ history[57];
        history = {history[56:0], value};
      end
    end
  endfunction

  function automatic bit [39:0] crc_step(bit [39:0] crc, bit value);
    bit feedback;

    feedback = value ^ crc[39];
    return {crc[38:0], 1'b0} ^ (feedback ? CRC_POLY : 40'd0);
  endfunction

  function automatic bit [39:0] crc_of(bit [BLOCKS-1:0] headers, ref bit [255:0] blocks[BLOCKS]);
    bit [39:0] crc;

    crc = '0;
    for (int i = 0; i < BLOCKS; i++) begin
      crc = crc_step(crc, headers[i]);
      for (int k = 0; k < PAYLOAD_BITS; k++) begin
        crc = crc_step(crc, blocks[i][k]);
      end
    end
    return crc;
  endfunction

  // Draw random numbers

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Hold one codeword

  typedef enum {
    RECEIVED,
    BUFFER_DROP,
    LOST
  } fate_t;

  class codeword;
    int channel;
    int number;
    bit [BLOCKS-1:0] headers;
    bit [255:0] scrambled[BLOCKS];
    bit [39:0] crc;
    bit [127:0] parity[PARITY_WORDS];
    mac_word_t mac[MAC_WORDS];
    realtime line_start = -1.0;
    realtime line_end = -1.0;
    fate_t fate = RECEIVED;
    bit slow_core = 0;
    int words_lost = 0;

    function bit [127:0] word(int index);
      if (index == 0) begin
        return {32'd0, crc, headers};
      end
      if (index == 1) begin
        return parity[0];
      end
      if (index < 114) begin
        return (index % 2 == 0) ? scrambled[(index - 2) / 2][127:0] : scrambled[(index - 2) / 2][255:128];
      end
      return parity[index - 113];
    endfunction

    function bit [255:0] beat(int index);
      return {word(2*index + 1), word(2*index)};
    endfunction

    function string name();
      return $sformatf("ch%0d cw%0d", channel, number);
    endfunction

    // Write a pattern into the parity so that it ends tail bits before the end of the codeword
    // With a negative tail the pattern runs on into the end delimiter, and only its part in the parity is
    // written.
    function void embed(bit [63:0] pattern, int tail);
      int at;

      at = PARITY_WORDS * WORD_WIDTH - tail - 64;
      for (int k = 0; k < 64 && at + k < PARITY_WORDS * WORD_WIDTH; k++) begin
        parity[(at + k) / WORD_WIDTH][(at + k) % WORD_WIDTH] = pattern[k];
      end
    endfunction

    function int first_mac_word();
      for (int k = 0; k < MAC_WORDS; k++) begin
        if (!is_idle(mac[k])) begin
          return k;
        end
      end
      return MAC_WORDS;
    endfunction
  endclass

  // Rebuild the MAC words of a codeword
  function automatic void decode_codeword(codeword cw, output mac_word_t words[MAC_WORDS]);
    bit [255:0] blocks[BLOCKS];
    mac_word_t group[4];

    blocks = cw.scrambled;
    descramble(blocks);
    for (int i = 0; i < BLOCKS; i++) begin
      decode_group(cw.headers[i], blocks[i], group);
      for (int k = 0; k < 4; k++) begin
        words[4*i + k] = group[k];
      end
    end
  endfunction

  // Generate frames for one channel

  class channel_source;
    int channel;
    int count = 0;
    random_source random;
    int ipg_left;
    int data_left;
    int special_percent;

    function new(int channel, bit [63:0] seed);
      this.channel = channel;
      random = new(seed + 64'(channel) * 64'h1_0000_0001);
      ipg_left = random.between(0, 3);
      data_left = -1;
      special_percent = 0;
    endfunction

    function block_t idle_block();
      block_t block;

      block.control = 1'b1;
      block.value = {56'd0, TYPE_IDLE};
      if (random.chance(special_percent)) begin
        block.value[8 + 7*random.below(8) +: 7] = 7'h1E;
      end
      return block;
    endfunction

    function block_t sequence_block();
      block_t block;
      bit [63:0] bits;

      bits = random.next();
      block.control = 1'b1;
      block.value = {32'd0, bits[23:0], TYPE_SEQUENCE};
      return block;
    endfunction

    // Take the next 66b block of the stream
    // A codeword never starts with an idle word, so that the MAC checker can tell where each payload
    // begins. An ordered set stands in for the idle block there.
    function block_t next_block(bit codeword_start);
      block_t block;
      bit [63:0] bits;
      int last;

      if (data_left < 0) begin
        if (ipg_left > 0) begin
          ipg_left--;
          return codeword_start ? sequence_block() : idle_block();
        end
        data_left = random.between(2, 40);
        bits = random.next();
        block.control = 1'b1;
        block.value = {bits[55:0], TYPE_START};
        return block;
      end

      if (data_left > 0) begin
        data_left--;
        block.control = 1'b0;
        block.value = random.next();
        return block;
      end

      last = random.below(8);
      bits = random.next();
      block.control = 1'b1;
      block.value = {bits[55:0], terminate_type(last)};
      for (int lane = last; lane < 7; lane++) begin
        block.value[8*(lane + 1) +: 8] = 8'd0;
      end
      data_left = -1;
      ipg_left = random.between(1, 4);
      return block;
    endfunction

    function codeword next_codeword();
      codeword cw;
      block_t blocks[4];
      bit [255:0] data;
      bit header;
      bit gap_group;
      bit [3:0] nibble;

      cw = new();
      cw.channel = channel;
      cw.number = count++;
      for (int i = 0; i < BLOCKS; i++) begin
        gap_group = 1'b1;
        for (int k = 0; k < 4; k++) begin
          blocks[k] = next_block(i == 0 && k == 0);
          cw.mac[4*i + k] = mac_of_block(blocks[k]);
          gap_group &= blocks[k].control && blocks[k].value[7:0] == TYPE_IDLE;
        end
        encode_group(blocks, header, data);

        // Replace a gap group now and then by an invalid one
        if (gap_group && i > 0 && random.chance(special_percent)) begin
          if (random.chance(50)) begin
            data = {random.next(), random.next(), random.next(), random.next()};
            data[3:0] = 4'hF;
            for (int k = 0; k < 4; k++) begin
              cw.mac[4*i + k] = ERROR_WORD;
            end
          end else begin
            data[7:4] = 4'd0;
            cw.mac[4*i] = ERROR_WORD;
          end
        end

        cw.headers[i] = header;
        cw.scrambled[i] = data;
      end

      scramble(cw.scrambled);
      cw.crc = crc_of(cw.headers, cw.scrambled);
      for (int p = 0; p < PARITY_WORDS; p++) begin
        cw.parity[p] = {random.next(), random.next()};
      end
      return cw;
    endfunction
  endclass

  // Assemble SerDes words, bit 0 first

  class line_stream;
    bit [31:0] words[$];
    bit [31:0] partial = '0;
    int fill = 0;
    longint taken = 0;
    longint mark_word[$];
    codeword mark_codeword[$];
    bit mark_end[$];

    // Mark the word that holds the next bit
    function void mark(codeword cw, bit last);
      mark_word.push_back(taken + longint'(words.size()));
      mark_codeword.push_back(cw);
      mark_end.push_back(last);
    endfunction

    function void put_bit(bit value);
      partial[fill] = value;
      fill++;
      if (fill == SERDES_WIDTH) begin
        words.push_back(partial);
        fill = 0;
      end
    endfunction

    // Put idle line bits
    // The idle line and the preamble are 0101..., at least 24 bits from the start delimiter at any offset.
    function void put_idle(int count);
      repeat (count) begin
        put_bit(fill % 2 == 0);
      end
    endfunction

    function void put_delimiter(bit [63:0] pattern, bit [63:0] flips);
      for (int k = 0; k < 64; k++) begin
        put_bit(pattern[k] ^ flips[k]);
      end
    endfunction

    function void put_codeword(codeword cw);
      mark(cw, 1'b0);
      for (int i = 0; i < BLOCKS; i++) begin
        put_bit(cw.headers[i]);
        for (int k = 0; k < PAYLOAD_BITS; k++) begin
          put_bit(cw.scrambled[i][k]);
        end
      end
      for (int k = 0; k < CRC_BITS; k++) begin
        put_bit(cw.crc[k]);
      end
      for (int p = 0; p < PARITY_WORDS; p++) begin
        for (int k = 0; k < WORD_WIDTH; k++) begin
          put_bit(cw.parity[p][k]);
        end
      end
      mark(cw, 1'b1);
    endfunction

    function void finish_word();
      if (fill != 0) begin
        put_idle(SERDES_WIDTH - fill);
      end
    endfunction

    // Take the next word and time the codewords in it
    function bit [31:0] next_word(realtime now);
      if (words.size() == 0) begin
        return 32'h5555_5555;
      end
      while (mark_word.size() > 0 && mark_word[0] <= taken) begin
        if (mark_end[0]) begin
          mark_codeword[0].line_end = now;
        end else begin
          mark_codeword[0].line_start = now;
        end
        void'(mark_word.pop_front());
        void'(mark_codeword.pop_front());
        void'(mark_end.pop_front());
      end
      taken++;
      return words.pop_front();
    endfunction

    // Drop what is left of the line
    function void clear();
      taken += longint'(words.size());
      words.delete();
      fill = 0;
      mark_word.delete();
      mark_codeword.delete();
      mark_end.delete();
    endfunction

    function int size();
      return words.size();
    endfunction
  endclass

  // Receive recorded SerDes words in software

  class line_receiver;
    bit bits[$];
    int threshold;
    int hits[$];
    int burst_ends = 0;
    codeword found[$];

    function new(int threshold);
      this.threshold = threshold;
    endfunction

    function void add_word(bit [31:0] value);
      for (int k = 0; k < SERDES_WIDTH; k++) begin
        bits.push_back(value[k]);
      end
    endfunction

    function int distance(int position, bit [63:0] pattern);
      int count;

      count = 0;
      for (int k = 0; k < 64; k++) begin
        count += int'(bits[position + k] != pattern[k]);
      end
      return count;
    endfunction

    function codeword take_codeword(int position);
      codeword cw;
      int at;

      cw = new();
      at = position;
      for (int i = 0; i < BLOCKS; i++) begin
        cw.headers[i] = bits[at];
        at++;
        for (int k = 0; k < PAYLOAD_BITS; k++) begin
          cw.scrambled[i][k] = bits[at];
          at++;
        end
      end
      for (int k = 0; k < CRC_BITS; k++) begin
        cw.crc[k] = bits[at];
        at++;
      end
      for (int p = 0; p < PARITY_WORDS; p++) begin
        for (int k = 0; k < WORD_WIDTH; k++) begin
          cw.parity[p][k] = bits[at];
          at++;
        end
      end
      decode_codeword(cw, cw.mac);
      return cw;
    endfunction

    // Hunt, take codewords and end bursts
    function void run();
      int position;
      bit in_burst;

      position = 0;
      in_burst = 1'b0;
      while (position + CODEWORD_BITS + 64 <= bits.size()) begin
        if (!in_burst) begin
          if (distance(position, START_DELIMITER) <= threshold) begin
            position += 64;
            hits.push_back(position);
            in_burst = 1'b1;
          end else begin
            position++;
          end
        end else begin
          found.push_back(take_codeword(position));
          found[$].number = found.size() - 1;
          position += CODEWORD_BITS;
          if (distance(position, END_DELIMITER) <= threshold) begin
            position += 64;
            burst_ends++;
            in_burst = 1'b0;
          end
        end
      end
    endfunction
  endclass

  // Pick distinct delimiter bits to flip
  function automatic bit [63:0] delimiter_flips(random_source random, int count);
    bit [63:0] flips;
    int position;

    flips = '0;
    while ($countones(flips) < count) begin
      position = random.below(64);
      flips[position] = 1'b1;
    end
    return flips;
  endfunction

  // Pick flips packed into one field of the delimiter, so many in it and the others elsewhere
  function automatic bit [63:0] field_flips(random_source random, int first, int width, int field_errors,
                                            int other_errors);
    bit [63:0] flips;
    int position;

    flips = '0;
    while ($countones(flips) < field_errors) begin
      flips[first + random.below(width)] = 1'b1;
    end
    while ($countones(flips) < field_errors + other_errors) begin
      position = random.below(64);
      if (position < first || position >= first + width) begin
        flips[position] = 1'b1;
      end
    end
    return flips;
  endfunction

  // Find the closest start delimiter match among the windows of a bit string
  function automatic int window_start_distance(bit line_bits[], int first, int last);
    int best;
    int count;

    best = 64;
    for (int position = first; position <= last; position++) begin
      count = 0;
      for (int k = 0; k < 64; k++) begin
        count += int'(line_bits[position + k] != START_DELIMITER[k]);
      end
      best = count < best ? count : best;
    end
    return best;
  endfunction

  // Find the closest start delimiter match in the windows that begin on the idle line before a pattern
  // Only these can be found ahead of the pattern itself. phase is the position parity of its first bit.
  function automatic int earlier_start_distance(bit [63:0] value, bit phase);
    bit line_bits[];

    line_bits = new[128];
    for (int k = 0; k < 128; k++) begin
      line_bits[k] = k >= 64 ? value[k - 64] : (k + int'(phase)) % 2 == 0;
    end
    return window_start_distance(line_bits, 1, 63);
  endfunction

  // Find the closest start delimiter match in the windows that begin after an end delimiter
  // The line right after it carries the bits of tail, then the idle line, and phase is the position
  // parity of the first bit after the end delimiter.
  function automatic int after_end_start_distance(bit tail[$], bit phase);
    bit line_bits[];

    line_bits = new[tail.size() + 128];
    foreach (line_bits[k]) begin
      line_bits[k] = k < tail.size() ? tail[k] : (k + int'(phase)) % 2 == 0;
    end
    return window_start_distance(line_bits, 0, tail.size() + 63);
  endfunction

  // Find the closest start delimiter match beside a pattern placed on the idle line
  // Every window that overlaps the pattern but is not aligned with it is compared. The idle line is 1 on
  // even bit positions, and phase is the position parity of the pattern's first bit.
  function automatic int nearby_start_distance(bit [63:0] value, bit phase);
    bit line_bits[192];
    int best;
    int count;

    for (int k = 0; k < 192; k++) begin
      line_bits[k] = (k >= 64 && k < 128) ? value[k - 64] : (k + int'(phase)) % 2 == 0;
    end
    best = 64;
    for (int position = 1; position < 128; position++) begin
      if (position != 64) begin
        count = 0;
        for (int k = 0; k < 64; k++) begin
          count += int'(line_bits[position + k] != START_DELIMITER[k]);
        end
        best = count < best ? count : best;
      end
    end
    return best;
  endfunction

endpackage
