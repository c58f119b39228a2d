// Top-level unit bench
`timescale 1ps / 1ps
module tb_top;

  import top_bench_pkg::*;

  localparam int CHANNELS = 8;
  localparam int BEATS = rxpcs_pkg::CODEWORD_BEATS;
  localparam int WORDS = rxpcs_pkg::CODEWORD_WORDS;
  localparam int PAYLOAD_WORDS = rxpcs_pkg::PAYLOAD_WORDS;
  localparam int MAX_CODEWORDS = 512;
  localparam logic [39:0] CRC_POLY = rxpcs_pkg::CRC_POLY;

  // Word spacing: 128 bits at the line rate, and at the MAC rate of 64 bits per MAC cycle
  localparam int LINE_25G_PS = 4965;
  localparam int LINE_10G_PS = 12412;
  localparam int MAC_25G_PS = 5120;
  localparam int MAC_10G_PS = 12800;

  localparam int QUIET_CYCLES = 3000;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IN_FLIGHT = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;
  localparam int COUNTER_DELIMITERS = 1;
  localparam int COUNTER_BURST_ENDS = 2;
  localparam int COUNTER_CODEWORDS = 3;
  localparam int COUNTER_CW_DROPPED = 4;
  localparam int COUNTER_CRC_ERRORS = 5;
  localparam int COUNTER_RET_DROPPED = 6;
  localparam int COUNTER_PAYLOADS = 7;
  localparam int COUNTER_OVERFLOWS = 8;
  localparam int COUNTER_RET_MALFORMED = 9;

  function automatic logic [11:0] channel_register(input int channel, input int field);
    return 12'(12'h100 + 12'h40 * channel + 4 * field);
  endfunction

  // Clock and ports
  logic clk_core = 1'b0;
  always #500 clk_core = !clk_core;

  logic         cfg_clk;
  logic         rst_core_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in_top = '0;
  logic [3:0]   scan_out_top;

  logic         s_axil_aresetn = 1'b0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic [255:0] dec_tx_data;
  logic [2:0]   dec_tx_chan;
  logic         dec_tx_sof;
  logic         dec_tx_eof;
  logic         dec_tx_valid;
  logic         dec_tx_ready = 1'b1;
  logic [255:0] dec_rx_data = '0;
  logic [2:0]   dec_rx_chan = '0;
  logic         dec_rx_sof = 1'b0;
  logic         dec_rx_eof = 1'b0;
  logic         dec_rx_valid = 1'b0;
  logic         dec_rx_ready;

  logic [255:0] serdes_rxd;
  logic [511:0] mac_rxd;
  logic [63:0]  mac_rxc;
  logic [7:0]   rst_line_n = '1;
  logic [7:0]   rst_mac_n = '1;
  logic [23:0]  scan_in_ch = '0;
  logic [23:0]  scan_out_ch;

  // Each stand-in reads its channel number from its SerDes pins
  for (genvar c = 0; c < CHANNELS; c++) begin : g_serdes
    assign serdes_rxd[32*c +: 32] = 32'(c);
  end

  rxpcs_top dut (
    .clk_core       (clk_core),
    .clk_l25        (1'b0),
    .clk_l10        (1'b0),
    .clk_m25        (1'b0),
    .clk_m10        (1'b0),
    .cfg_clk        (cfg_clk),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in_top    (scan_in_top),
    .scan_out_top   (scan_out_top),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .dec_tx_data    (dec_tx_data),
    .dec_tx_chan    (dec_tx_chan),
    .dec_tx_sof     (dec_tx_sof),
    .dec_tx_eof     (dec_tx_eof),
    .dec_tx_valid   (dec_tx_valid),
    .dec_tx_ready   (dec_tx_ready),
    .dec_rx_data    (dec_rx_data),
    .dec_rx_chan    (dec_rx_chan),
    .dec_rx_sof     (dec_rx_sof),
    .dec_rx_eof     (dec_rx_eof),
    .dec_rx_valid   (dec_rx_valid),
    .dec_rx_ready   (dec_rx_ready),
    .serdes_rxd     (serdes_rxd),
    .mac_rxd        (mac_rxd),
    .mac_rxc        (mac_rxc),
    .rst_line_n     (rst_line_n),
    .rst_mac_n      (rst_mac_n),
    .scan_in_ch     (scan_in_ch),
    .scan_out_ch    (scan_out_ch)
  );

  // Error count
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endtask

  // Codewords with a valid CRC
  logic [127:0] store [MAX_CODEWORDS][WORDS];
  int           codeword_count = 0;

  function automatic logic [39:0] crc_shift(input logic [39:0] state, input logic line_bit);
    logic feedback;
    feedback = line_bit ^ state[39];
    return {state[38:0], 1'b0} ^ (feedback ? CRC_POLY : 40'd0);
  endfunction

  function automatic logic [39:0] crc_of(input int id);
    logic [39:0] state;
    state = '0;
    for (int block = 0; block < 56; block++) begin
      state = crc_shift(state, store[id][0][block]);
      for (int k = 0; k < 128; k++) begin
        state = crc_shift(state, store[id][2 + 2 * block][k]);
      end
      for (int k = 0; k < 128; k++) begin
        state = crc_shift(state, store[id][3 + 2 * block][k]);
      end
    end
    return state;
  endfunction

  function automatic int make_codeword();
    int id;
    id = codeword_count;
    codeword_count++;
    for (int word = 0; word < WORDS; word++) begin
      store[id][word] = {$urandom, $urandom, $urandom, $urandom};
    end
    store[id][0][127:56] = '0;
    store[id][0][95:56] = crc_of(id);
    return id;
  endfunction

  function automatic logic [255:0] beat_of(input int id, input int beat);
    return {store[id][2 * beat + 1], store[id][2 * beat]};
  endfunction

  // Egress word p of a payload: word 0, then words 2 to 113
  function automatic logic [127:0] payload_word(input int id, input int position);
    return (position == 0) ? store[id][0] : store[id][position + 1];
  endfunction

  // Line order of the words
  function automatic int line_word(input int position);
    if (position < 112) begin
      return position + 2;
    end else if (position < 114) begin
      return position - 112;
    end
    return position;
  endfunction

  // Expected traffic, per channel
  int expected_tx [CHANNELS][$];
  int expected_payload [CHANNELS][$];
  int skipped_tx [CHANNELS];
  int skipped_payload [CHANNELS];
  int partial_drops [CHANNELS];
  int corrupted [CHANNELS];
  int sent_codewords [CHANNELS];
  int received_payloads [CHANNELS];
  int corrupt_requests [CHANNELS];

  task automatic send_codeword(input int channel, input int id);
    for (int position = 0; position < WORDS; position++) begin
      ingress_queue[channel].push_back({8'(line_word(position)), store[id][line_word(position)]});
    end
    expected_tx[channel].push_back(id);
  endtask

  // Send the first words of a codeword only; it never completes
  task automatic send_partial(input int channel, input int id, input int count);
    for (int position = 0; position < count; position++) begin
      ingress_queue[channel].push_back({8'(line_word(position)), store[id][line_word(position)]});
    end
  endtask

  task automatic set_rate(input int channel, input bit rate_10g);
    ingress_period_ps[channel] = rate_10g ? LINE_10G_PS : LINE_25G_PS;
    egress_period_ps[channel] = rate_10g ? MAC_10G_PS : MAC_25G_PS;
  endtask

  // Cycle count and activity
  longint cycle = 0;
  int     quiet = 0;
  longint beats_taken = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Decoder model: fixed latency, codewords come back unchanged
  typedef struct {
    longint       due;
    logic [255:0] data;
    logic [2:0]   chan;
    logic         sof;
    logic         eof;
  } decoder_beat_t;

  decoder_beat_t decoder_line [$];
  int            decoder_latency = 300;
  bit            inject_fault = 1'b0;
  bit            fault_done = 1'b0;

  int open_id = -1;
  int open_channel = 0;
  int open_beat = 0;
  bit open_corrupt = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n && dec_tx_valid && dec_tx_ready) begin
      decoder_beat_t entry;
      int            channel;
      channel = int'(dec_tx_chan);
      beats_taken++;
      if (dec_tx_sof) begin
        int found;
        if (open_id >= 0) begin
          fail($sformatf("codeword of channel %0d started before the end of the open one", channel));
        end
        found = -1;
        for (int i = 0; i < expected_tx[channel].size(); i++) begin
          if (found < 0 && beat_of(expected_tx[channel][i], 0) == dec_tx_data) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("unknown codeword on channel %0d", channel));
          open_id = -1;
        end else begin
          skipped_tx[channel] += found;
          for (int i = 0; i < found; i++) begin
            void'(expected_tx[channel].pop_front());
          end
          open_id = expected_tx[channel].pop_front();
          open_channel = channel;
          open_beat = 0;
          open_corrupt = corrupt_requests[channel] > 0;
          if (open_corrupt) begin
            corrupt_requests[channel]--;
            corrupted[channel]++;
          end else if (inject_fault && !fault_done && channel == 3) begin
            // Spoil a beat without telling the checks, to show that they catch it
            open_corrupt = 1'b1;
            fault_done = 1'b1;
          end else begin
            expected_payload[channel].push_back(open_id);
          end
        end
      end
      if (open_id >= 0) begin
        if (channel != open_channel) begin
          fail($sformatf("beat %0d of channel %0d tagged as channel %0d", open_beat, open_channel, channel));
        end
        if (dec_tx_data != beat_of(open_id, open_beat)) begin
          fail($sformatf("channel %0d beat %0d data differs", open_channel, open_beat));
        end
        if (dec_tx_sof != (open_beat == 0) || dec_tx_eof != (open_beat == BEATS - 1)) begin
          fail($sformatf("channel %0d beat %0d sof %b eof %b", open_channel, open_beat, dec_tx_sof, dec_tx_eof));
        end
      end
      entry.due = cycle + longint'(decoder_latency);
      entry.data = dec_tx_data;
      if (open_corrupt && open_beat == 10) begin
        entry.data[77] = !entry.data[77];
      end
      entry.chan = dec_tx_chan;
      entry.sof = dec_tx_sof;
      entry.eof = dec_tx_eof;
      decoder_line.push_back(entry);
      open_beat++;
      if (dec_tx_eof) begin
        if (open_id >= 0) begin
          sent_codewords[open_channel]++;
        end
        open_id = -1;
      end
    end
  end

  // The decoder is reset with rst_core_n, so nothing comes back across a reset
  always @(posedge clk_core) begin
    dec_rx_valid <= 1'b0;
    if (!rst_core_n) begin
      decoder_line.delete();
    end
    if (decoder_line.size() > 0 && decoder_line[0].due <= cycle) begin
      decoder_beat_t entry;
      entry = decoder_line.pop_front();
      dec_rx_valid <= 1'b1;
      dec_rx_data <= entry.data;
      dec_rx_chan <= entry.chan;
      dec_rx_sof <= entry.sof;
      dec_rx_eof <= entry.eof;
      if (!dec_rx_ready) begin
        fail("decoder beat returned while dec_rx_ready is low");
      end
    end
  end

  // Payload checks on the words the stand-ins took
  int payload_id [CHANNELS];
  int payload_position [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      payload_id[c] = -1;
    end
  end

  always @(posedge clk_core) begin
    for (int c = 0; c < CHANNELS; c++) begin
      while (egress_log[c].size() > 0) begin
        egress_word_t word;
        word = egress_log[c].pop_front();
        if (word.first) begin
          int found;
          if (payload_id[c] >= 0) begin
            fail($sformatf("channel %0d payload cut after %0d words", c, payload_position[c]));
          end
          found = -1;
          for (int i = 0; i < expected_payload[c].size(); i++) begin
            if (found < 0 && payload_word(expected_payload[c][i], 0) == word.data) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("unknown payload on channel %0d", c));
          end else begin
            skipped_payload[c] += found;
            for (int i = 0; i < found; i++) begin
              void'(expected_payload[c].pop_front());
            end
            payload_id[c] = expected_payload[c].pop_front();
            payload_position[c] = 0;
          end
        end else if (payload_id[c] < 0) begin
          fail($sformatf("channel %0d word outside a payload", c));
        end
        if (payload_id[c] >= 0) begin
          if (word.data != payload_word(payload_id[c], payload_position[c])) begin
            fail($sformatf("channel %0d payload word %0d differs", c, payload_position[c]));
          end
          payload_position[c]++;
          if (payload_position[c] == PAYLOAD_WORDS) begin
            received_payloads[c]++;
            payload_id[c] = -1;
          end
        end
        quiet = 0;
      end
    end
    if (dec_tx_valid || dec_rx_valid || decoder_line.size() > 0 || dut.ing_valid != 8'd0
        || dut.codeword_ready != 8'd0) begin
      quiet = 0;
    end else begin
      quiet++;
    end
  end

  // Shadow rule: a grant only at a zero shadow, which counts registered ready cycles
  int     shadow_model [CHANNELS];
  bit     ready_seen = 1'b0;
  int     grants [CHANNELS];
  longint ready_cycles = 0;
  longint last_grant_ready [CHANNELS];
  longint min_spacing [CHANNELS];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        shadow_model[c] = 0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (dut.u_decoder_dispatcher.grant && int'(dut.u_decoder_dispatcher.grant_channel) == c) begin
          if (shadow_model[c] != 0) begin
            fail($sformatf("channel %0d granted with %0d shadow cycles left", c, shadow_model[c]));
          end
          if (!mac_up[c]) begin
            fail($sformatf("channel %0d granted while its MAC side is down", c));
          end
          shadow_model[c] = dut.cfg_rate_10g[c] ? rxpcs_pkg::DRAIN_CYCLES_10G : rxpcs_pkg::DRAIN_CYCLES_25G;
          if (grants[c] > 0 && ready_cycles - last_grant_ready[c] < min_spacing[c]) begin
            min_spacing[c] = ready_cycles - last_grant_ready[c];
          end
          last_grant_ready[c] = ready_cycles;
          grants[c]++;
        end else if (ready_seen && shadow_model[c] > 0) begin
          shadow_model[c]--;
        end
      end
    end
    if (ready_seen) begin
      ready_cycles++;
    end
    ready_seen = dec_tx_ready;
  end

  // Every high phase of cfg_clk lasts a full clk_core period
  realtime cfg_rise = 0;

  always @(posedge cfg_clk) begin
    cfg_rise = $realtime;
  end

  always @(negedge cfg_clk) begin
    if (!test_mode && $realtime - cfg_rise < 1000.0) begin
      fail($sformatf("cfg_clk high for %0.0f ps only", $realtime - cfg_rise));
    end
  end

  // Decoder ready patterns
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;

  always @(posedge clk_core) begin
    dec_tx_ready <= !ready_hold_low && ($urandom_range(99) < ready_percent);
  end

  // AXI4-Lite master on cfg_clk
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    bit address_done;
    bit data_done;
    @(posedge cfg_clk);
    #1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge cfg_clk);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      #1;
      if (address_done) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_bready = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!s_axil_bvalid);
    response = s_axil_bresp;
    #1;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    @(posedge cfg_clk);
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    do begin
      @(posedge cfg_clk);
    end while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    response = s_axil_rresp;
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write 0x%03h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response || (expected_response == 2'b00 && data !== expected)) begin
      fail($sformatf("read 0x%03h gave 0x%08h %b, expected 0x%08h %b",
                     address, data, response, expected, expected_response));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00) begin
      fail($sformatf("read 0x%03h answered %b", address, response));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait until the ingress queues are empty and nothing has moved for a while
  task automatic wait_quiet(input string phase);
    longint start;
    bit     busy;
    start = cycle;
    do begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (ingress_queue[c].size() > 0) begin
          busy = 1'b1;
        end
      end
      if (cycle - start > 400000) begin
        fail($sformatf("%s did not settle", phase));
        busy = 1'b0;
      end
    end while (busy || quiet < QUIET_CYCLES);
    $display("[%0t] %s settled after %0d cycles", $time, phase, cycle - start);
  endtask

  // Simultaneous write and read of SCRATCH: the read returns the value before the write
  task automatic same_cycle_access();
    logic [31:0] data;
    @(posedge cfg_clk);
    #1;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = REG_SCRATCH;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h1234_5678;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_SCRATCH;
    do begin
      @(posedge cfg_clk);
    end while (!s_axil_arready && !s_axil_awready);
    if (!(s_axil_awready && s_axil_wready && s_axil_arready)) begin
      fail("write and read not taken in one cycle");
    end
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    do begin
      @(posedge cfg_clk);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    #1;
    s_axil_rready = 1'b0;
    if (!s_axil_bvalid) begin
      @(posedge cfg_clk);
      #1;
    end
    s_axil_bready = 1'b0;
    if (data !== 32'hA5A5_3C5A) begin
      fail($sformatf("read beside a write gave 0x%08h", data));
    end
    read_expect(REG_SCRATCH, 32'h1234_5678, 2'b00);
  endtask

  // Reads given back to back, as a master may: the next address waits while the response before it
  // is still inside or waits with s_axil_rready low. Each response must carry its own address's value
  // and come within a time limit.
  task automatic wait_response(input string phase);
    int count = 0;
    while (!s_axil_rvalid) begin
      @(posedge cfg_clk);
      count++;
      if (count > 64) begin
        fail($sformatf("%s: no read response within 64 cfg_clk cycles", phase));
        return;
      end
    end
  endtask

  task automatic take_response(input logic [31:0] expected, input string phase);
    #1;
    s_axil_rready = 1'b1;
    @(posedge cfg_clk);
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== expected || s_axil_rresp !== 2'b00) begin
      fail($sformatf("%s: response %b 0x%08h %b, expected 0x%08h OKAY", phase, s_axil_rvalid,
                     s_axil_rdata, s_axil_rresp, expected));
    end
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic wait_address(input string phase);
    int count = 0;
    do begin
      @(posedge cfg_clk);
      count++;
      if (count > 64) begin
        fail($sformatf("%s: address not taken within 64 cfg_clk cycles", phase));
        break;
      end
    end while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic back_to_back_reads();
    // the second address raised in the cycle after the first is taken, before its response
    @(posedge cfg_clk);
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_ID;
    wait_address("first read");
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_SCRATCH;
    wait_response("first read, second address waiting");
    repeat (4) @(posedge cfg_clk);
    take_response(rxpcs_pkg::ID_VALUE, "first read, second address waiting");
    wait_address("second read");
    wait_response("second read");
    take_response(32'h1234_5678, "second read");
    // the second address raised while the first response waits with s_axil_rready low
    @(posedge cfg_clk);
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_SCRATCH;
    wait_address("third read");
    wait_response("third read");
    #1;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = REG_ID;
    repeat (4) @(posedge cfg_clk);
    take_response(32'h1234_5678, "third read, fourth address waiting");
    wait_address("fourth read");
    wait_response("fourth read");
    take_response(rxpcs_pkg::ID_VALUE, "fourth read");
  endtask

  // Counter checks
  task automatic check_counter(input int channel, input int field, input int expected, input string name);
    logic [31:0] data;
    read_value(channel_register(channel, field), data);
    if (data != 32'(expected & 16'hFFFF)) begin
      fail($sformatf("channel %0d %s is %0d, expected %0d", channel, name, data, expected & 16'hFFFF));
    end
  endtask

  // Test sequence
  int unsigned seed = 1;
  int          requested_events [CHANNELS][3];
  int          flush_drops [CHANNELS];

  // Forget the traffic that a core reset removes from the block and the decoder
  task automatic clear_traffic();
    decoder_line.delete();
    open_id = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      ingress_queue[c].delete();
      egress_log[c].delete();
      expected_tx[c].delete();
      expected_payload[c].delete();
      payload_id[c] = -1;
      skipped_tx[c] = 0;
      skipped_payload[c] = 0;
      partial_drops[c] = 0;
      corrupted[c] = 0;
      sent_codewords[c] = 0;
      received_payloads[c] = 0;
      flush_drops[c] = 0;
    end
  endtask

  initial begin
    logic [31:0] data;
    int          flush_base;

    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    inject_fault = $test$plusargs("inject_fault");

    for (int c = 0; c < CHANNELS; c++) begin
      set_rate(c, 1'b0);
      line_up[c] = 1'b1;
      mac_up[c] = 1'b1;
    end

    // Reset: no transfer is taken while the core is in reset
    $display("[%0t] reset", $time);
    wait_cycles(20);
    if (dec_rx_ready !== 1'b0 || dec_tx_valid !== 1'b0) begin
      fail("decoder port active in reset");
    end
    rst_core_n = 1'b1;
    wait_cycles(10);
    s_axil_aresetn = 1'b1;
    wait_cycles(10);
    if (dec_rx_ready !== 1'b1) begin
      fail("dec_rx_ready low after reset");
    end

    // Registers
    $display("[%0t] registers", $time);
    read_expect(REG_ID, rxpcs_pkg::ID_VALUE, 2'b00);
    read_expect(REG_SCRATCH, 32'd0, 2'b00);
    write_expect(REG_SCRATCH, 32'hA5A5_5A5A, 4'hF, 2'b00);
    write_expect(REG_SCRATCH, 32'hFFFF_3CFF, 4'b0010, 2'b00);
    read_expect(REG_SCRATCH, 32'hA5A5_3C5A, 2'b00);
    write_expect(REG_ID, 32'hFFFF_FFFF, 4'hF, 2'b00);
    read_expect(REG_ID, rxpcs_pkg::ID_VALUE, 2'b00);
    read_expect(12'h010, 32'd0, 2'b10);
    write_expect(12'h0FC, 32'd1, 4'hF, 2'b10);
    read_expect(channel_register(2, 10), 32'd0, 2'b10);
    read_expect(12'h300, 32'd0, 2'b10);
    read_expect(channel_register(0, 0), 32'h0000_0400, 2'b00);
    read_expect(REG_STATUS, 32'h0000_FFFF, 2'b00);
    read_expect(REG_IN_FLIGHT, 32'd0, 2'b00);
    same_cycle_access();
    back_to_back_reads();

    // Enable every channel at 25G, and set one threshold
    for (int c = 0; c < CHANNELS; c++) begin
      write_expect(channel_register(c, 0), 32'h0000_0401, 4'hF, 2'b00);
    end
    write_expect(channel_register(3, 0), 32'h0000_0901, 4'b0011, 2'b00);
    read_expect(channel_register(3, 0), 32'h0000_0901, 2'b00);
    wait_cycles(10);
    if (seen_enable != 8'hFF || seen_rate_10g != 8'h00 || seen_threshold[3] != 4'd9 || seen_threshold[0] != 4'd4) begin
      fail($sformatf("slices see enable %h rate %h threshold3 %0d", seen_enable, seen_rate_10g, seen_threshold[3]));
    end

    // Slice events, with a traffic counter taken past its wrap and an error counter past its top
    requested_events[3][0] = 5;
    requested_events[3][1] = 4;
    requested_events[7][0] = 65538;
    requested_events[7][2] = 65538;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        event_requests[c][k] = requested_events[c][k];
      end
    end

    // Sustained load, all channels at 25G
    $display("[%0t] sustained traffic, eight channels at 25G", $time);
    begin
      longint start_cycle;
      longint start_beats;
      int     load_permille;
      for (int round = 0; round < 6; round++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          send_codeword(c, make_codeword());
        end
      end
      wait_cycles(1400);
      start_cycle = cycle;
      start_beats = beats_taken;
      wait_cycles(4 * 664);
      load_permille = int'((beats_taken - start_beats) * 1000 / (cycle - start_cycle));
      $display("[%0t] decoder port load %0d.%0d%% over %0d cycles", $time,
               load_permille / 10, load_permille % 10, cycle - start_cycle);
      if (load_permille < 790) begin
        fail("eight channels at 25G load the decoder port below 79%");
      end
    end
    wait_quiet("sustained traffic");

    // Mixed rates, channels 6 and 7 at 10G
    $display("[%0t] mixed rates", $time);
    for (int c = 6; c < CHANNELS; c++) begin
      write_expect(channel_register(c, 0), 32'h0000_0403, 4'h1, 2'b00);
      set_rate(c, 1'b1);
    end
    read_expect(channel_register(7, 0), 32'h0000_0403, 2'b00);
    wait_cycles(10);
    if (seen_rate_10g != 8'hC0) begin
      fail($sformatf("slices see rate %h", seen_rate_10g));
    end
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        send_codeword(c, make_codeword());
      end
    end
    wait_quiet("mixed rates");

    // Decoder backpressure
    $display("[%0t] decoder backpressure", $time);
    ready_percent = 60;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 6; c++) begin
        send_codeword(c, make_codeword());
      end
    end
    wait_cycles(700);
    ready_hold_low = 1'b1;
    wait_cycles(1500);
    ready_hold_low = 1'b0;
    wait_quiet("decoder backpressure");
    ready_percent = 100;

    // CRC error on channel 1
    $display("[%0t] CRC error", $time);
    corrupt_requests[1] = 1;
    for (int round = 0; round < 3; round++) begin
      send_codeword(1, make_codeword());
    end
    wait_quiet("CRC error");

    // Flush of channel 2 while two codewords are inside the decoder
    $display("[%0t] flush on mac_ready low", $time);
    decoder_latency = 1500;
    flush_base = sent_codewords[2];
    send_codeword(2, make_codeword());
    send_codeword(2, make_codeword());
    wait (sent_codewords[2] == flush_base + 2);
    wait_cycles(20);
    mac_up[2] = 1'b0;
    flush_drops[2] = 2;
    wait_cycles(40);
    read_value(REG_STATUS, data);
    if (data[16 + 2] !== 1'b1 || data[2] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h while channel 2 flushes", data));
    end
    read_value(REG_IN_FLIGHT, data);
    if (data != 32'd2) begin
      fail($sformatf("IN_FLIGHT %0d, expected 2", data));
    end
    mac_up[2] = 1'b1;
    wait_cycles(100);
    read_value(REG_STATUS, data);
    if (data[16 + 2] !== 1'b1) begin
      fail("flush of channel 2 ended with codewords still in flight");
    end
    wait_quiet("flush");
    read_value(REG_STATUS, data);
    if (data != 32'h0000_FFFF) begin
      fail($sformatf("STATUS 0x%08h after the flush", data));
    end
    decoder_latency = 300;
    send_codeword(2, make_codeword());
    send_codeword(2, make_codeword());
    wait_quiet("after flush");

    // Ingress overflow: four codewords while channel 4 cannot be served
    $display("[%0t] ingress overflow", $time);
    mac_up[4] = 1'b0;
    ingress_period_ps[4] = 1000;
    for (int round = 0; round < 4; round++) begin
      send_codeword(4, make_codeword());
    end
    wait_cycles(700);
    mac_up[4] = 1'b1;
    set_rate(4, 1'b0);
    wait_quiet("ingress overflow");

    // Partial codewords: line_ready falls, and a new word 2 arrives
    $display("[%0t] partial codewords", $time);
    send_partial(5, make_codeword(), 60);
    wait_cycles(400);
    line_up[5] = 1'b0;
    wait_cycles(10);
    line_up[5] = 1'b1;
    partial_drops[5]++;
    send_partial(5, make_codeword(), 40);
    send_codeword(5, make_codeword());
    partial_drops[5]++;
    wait_quiet("partial codewords");

    // Backlog on channel 0: three stored codewords go out at the shadow
    // spacing, with a decoder stall in between, and the fourth is dropped
    $display("[%0t] backlog on channel 0", $time);
    min_spacing[0] = 1_000_000;
    mac_up[0] = 1'b0;
    for (int round = 0; round < 5; round++) begin
      send_codeword(0, make_codeword());
    end
    wait_cycles(2300);
    mac_up[0] = 1'b1;
    wait_cycles(700);
    ready_hold_low = 1'b1;
    wait_cycles(300);
    ready_hold_low = 1'b0;
    wait_quiet("backlog");
    $display("[%0t] closest grants of channel 0: %0d ready cycles apart", $time, min_spacing[0]);
    if (min_spacing[0] > rxpcs_pkg::DRAIN_CYCLES_25G + 2) begin
      fail("channel 0 was not granted when its shadow ran out");
    end

    // Counters against the traffic
    $display("[%0t] counters", $time);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 3; k++) begin
        wait (event_requests[c][k] == 0);
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int dropped_tx;
      int dropped_payload;
      dropped_tx = skipped_tx[c] + expected_tx[c].size();
      dropped_payload = skipped_payload[c] + expected_payload[c].size();
      if (payload_id[c] >= 0) begin
        fail($sformatf("channel %0d payload incomplete", c));
      end
      check_counter(c, COUNTER_DELIMITERS, requested_events[c][0], "DELIMITERS");
      check_counter(c, COUNTER_BURST_ENDS, requested_events[c][1], "BURST_ENDS");
      check_counter(c, COUNTER_OVERFLOWS, requested_events[c][2] < 65535 ? requested_events[c][2] : 65535, "OVERFLOWS");
      check_counter(c, COUNTER_CODEWORDS, sent_codewords[c], "CODEWORDS");
      check_counter(c, COUNTER_CW_DROPPED, dropped_tx + partial_drops[c], "CW_DROPPED");
      check_counter(c, COUNTER_CRC_ERRORS, corrupted[c], "CRC_ERRORS");
      check_counter(c, COUNTER_RET_DROPPED, flush_drops[c], "RET_DROPPED");
      check_counter(c, COUNTER_PAYLOADS, received_payloads[c], "PAYLOADS");
      check_counter(c, COUNTER_RET_MALFORMED, 0, "RET_MALFORMED");
      if (dropped_payload != flush_drops[c]) begin
        fail($sformatf("channel %0d lost %0d payloads, expected %0d", c, dropped_payload, flush_drops[c]));
      end
      $display("channel %0d: %0d codewords sent, %0d dropped at ingress, %0d payloads, %0d grants",
               c, sent_codewords[c], dropped_tx + partial_drops[c], received_payloads[c], grants[c]);
    end
    if (skipped_tx[4] + expected_tx[4].size() != 1 || skipped_tx[0] + expected_tx[0].size() != 1) begin
      fail("a full codeword buffer did not drop exactly one codeword");
    end
    read_expect(REG_IN_FLIGHT, 32'd0, 2'b00);

    // Core reset in mid-traffic: every unit restarts empty and the counters
    // clear, while the configuration registers keep their values
    $display("[%0t] core reset in mid-traffic", $time);
    decoder_latency = 300;
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        send_codeword(c, make_codeword());
      end
    end
    wait_cycles(1200);
    @(posedge cfg_clk);
    #300;
    rst_core_n = 1'b0;
    #1;
    if (dec_tx_valid !== 1'b0 || dec_rx_ready !== 1'b0) begin
      fail("decoder port still active at the start of the core reset");
    end
    repeat (4) @(negedge clk_core);
    for (int i = 0; i < 8; i++) begin
      @(negedge clk_core);
      if (cfg_clk !== 1'b0) begin
        fail("cfg_clk runs during the core reset");
      end
    end
    clear_traffic();
    rst_core_n = 1'b1;
    read_expect(channel_register(0, COUNTER_CODEWORDS), 32'd0, 2'b00);
    read_expect(REG_SCRATCH, 32'h1234_5678, 2'b00);
    if (seen_enable != 8'hFF) begin
      fail("a core reset changed the channel enables");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      send_codeword(c, make_codeword());
    end
    wait_quiet("after core reset");
    for (int c = 0; c < CHANNELS; c++) begin
      check_counter(c, COUNTER_CODEWORDS, 1, "CODEWORDS");
      check_counter(c, COUNTER_PAYLOADS, 1, "PAYLOADS");
      if (received_payloads[c] != 1 || skipped_tx[c] + expected_tx[c].size() != 0) begin
        fail($sformatf("channel %0d: %0d payloads after the core reset", c, received_payloads[c]));
      end
    end

    // Configuration reset disables the channels
    $display("[%0t] configuration reset", $time);
    s_axil_aresetn = 1'b0;
    wait_cycles(4);
    if (s_axil_awready || s_axil_wready || s_axil_arready) begin
      fail("AXI4-Lite ready while s_axil_aresetn is low");
    end
    wait_cycles(10);
    if (seen_enable != 8'h00) begin
      fail("channels still enabled after the configuration reset");
    end
    s_axil_aresetn = 1'b1;
    read_expect(REG_SCRATCH, 32'd0, 2'b00);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // AXI4-Lite responses: once valid, a response holds its data and code until it is taken, unless
  // the configuration reset drops it
  logic        held_rvalid = 1'b0;
  logic [31:0] held_rdata;
  logic [1:0]  held_rresp;
  logic        held_bvalid = 1'b0;
  logic [1:0]  held_bresp;

  always @(posedge cfg_clk) begin
    if (s_axil_aresetn) begin
      if (held_rvalid && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== held_rdata || s_axil_rresp !== held_rresp)) begin
        fail($sformatf("read response 0x%08h %b changed to %b 0x%08h %b before it was taken",
                       held_rdata, held_rresp, s_axil_rvalid, s_axil_rdata, s_axil_rresp));
      end
      if (held_bvalid && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp)) begin
        fail($sformatf("write response %b changed to %b %b before it was taken",
                       held_bresp, s_axil_bvalid, s_axil_bresp));
      end
    end
    held_rvalid <= s_axil_aresetn && s_axil_rvalid === 1'b1 && s_axil_rready !== 1'b1;
    held_rdata <= s_axil_rdata;
    held_rresp <= s_axil_rresp;
    held_bvalid <= s_axil_aresetn && s_axil_bvalid === 1'b1 && s_axil_bready !== 1'b1;
    held_bresp <= s_axil_bresp;
  end

  // Time limit
  initial begin
    #2000000000;
    $display("BENCH FAIL (time limit)");
    $finish;
  end

endmodule
