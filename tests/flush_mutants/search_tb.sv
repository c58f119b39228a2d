// Reset phase search for the flush mutants
module search_tb;

  timeunit 1ns;
  timeprecision 1fs;

  import rxpcs_pkg::*;

  localparam real L25_PERIOD_NS = 1.241212;
  localparam real L10_PERIOD_NS = 3.10303;
  localparam real MARGIN_NS = 0.02;
  localparam int WINDOW_CYCLES = 80;

  // Clocks as the top testbench starts them
  logic clk_core = 1'b0;
  logic clk_l25 = 1'b0;
  logic clk_l10 = 1'b0;
  logic clk_m25 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_line_n = 1'b0;
  logic rate_10g = 1'b0;
  logic [31:0] serdes_word = 32'h5555_5555;

  always #0.5 clk_core = ~clk_core;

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
    forever #1.28 clk_m25 = ~clk_m25;
  end

  // Design and mutant slices on the same inputs
  logic         design_valid;
  logic [127:0] design_data;
  logic [7:0]   design_index;
  logic         design_ready;
  logic         mutant_valid;
  logic [127:0] mutant_data;
  logic [7:0]   mutant_index;
  logic         mutant_ready;

  rxpcs_slice u_design (
    .clk_core(clk_core), .clk_l25(clk_l25), .clk_l10(clk_l10), .clk_m25(clk_m25), .clk_m10(1'b0),
    .test_mode(1'b0), .scan_en(1'b0), .rst_core_n(rst_core_n),
    .cfg_enable(1'b1), .cfg_rate_10g(rate_10g), .cfg_threshold(4'd4),
    .ing_valid(design_valid), .ing_data(design_data), .ing_index(design_index), .line_ready(design_ready),
    .egr_valid(1'b0), .egr_data('0), .egr_first(1'b0), .egr_ready(), .mac_ready(),
    .evt_delimiter(), .evt_burst_end(), .evt_overflow(),
    .serdes_rxd(serdes_word), .mac_rxd(), .mac_rxc(), .rst_line_n(rst_line_n), .rst_mac_n(1'b1),
    .scan_in(3'b0), .scan_out()
  );

  `MUTANT_SLICE u_mutant (
    .clk_core(clk_core), .clk_l25(clk_l25), .clk_l10(clk_l10), .clk_m25(clk_m25), .clk_m10(1'b0),
    .test_mode(1'b0), .scan_en(1'b0), .rst_core_n(rst_core_n),
    .cfg_enable(1'b1), .cfg_rate_10g(rate_10g), .cfg_threshold(4'd4),
    .ing_valid(mutant_valid), .ing_data(mutant_data), .ing_index(mutant_index), .line_ready(mutant_ready),
    .egr_valid(1'b0), .egr_data('0), .egr_first(1'b0), .egr_ready(), .mac_ready(),
    .evt_delimiter(), .evt_burst_end(), .evt_overflow(),
    .serdes_rxd(serdes_word), .mac_rxd(), .mac_rxc(), .rst_line_n(rst_line_n), .rst_mac_n(1'b1),
    .scan_in(3'b0), .scan_out()
  );

  // Line bits, taken 32 at a time on the falling line edge as the top testbench does
  bit line_bits[$];

  always @(negedge clk_l25) begin
    for (int k = 0; k < SERDES_WIDTH; k++) begin
      serdes_word[k] = line_bits.size() > 0 ? line_bits.pop_front() : k % 2 == 0;
    end
  end

  function automatic void put_idle(int count);
    repeat (count) begin
      line_bits.push_back(line_bits.size() % 2 == 0);
    end
  endfunction

  // Queue a burst: preamble words, offset, start delimiter and two codewords of random bits
  function automatic void put_burst(int preamble_words, int offset);
    line_bits.delete();
    put_idle(SERDES_WIDTH * preamble_words + offset);
    for (int k = 0; k < 64; k++) begin
      line_bits.push_back(START_DELIMITER[k]);
    end
    repeat (2 * CODEWORD_BITS) begin
      line_bits.push_back(1'($urandom));
    end
  endfunction

  // Compare the words that the codeword buffer would take
  int design_words = 0;
  int mutant_words = 0;
  int differences = 0;
  string first_difference;

  always @(posedge clk_core) begin
    if ((design_valid && design_ready) != (mutant_valid && mutant_ready)
        || (design_valid && design_ready && {design_index, design_data} != {mutant_index, mutant_data})) begin
      if (differences == 0) begin
        first_difference = $sformatf("%0.3f ns: design %0b index %0d, mutant %0b index %0d", $realtime,
                                     design_valid && design_ready, design_index, mutant_valid && mutant_ready,
                                     mutant_index);
      end
      differences++;
    end
    design_words += int'(design_valid && design_ready);
    mutant_words += int'(mutant_valid && mutant_ready);
  end

  // Count the line resets that the core side saw
  int ready_falls = 0;

  always @(negedge design_ready) begin
    ready_falls++;
  end

  // Time the delimiter event of the design, which a core reset must not meet
  logic design_delimiter;
  realtime delimiter_time = 0.0;

  assign design_delimiter = u_design.evt_delimiter;

  always @(posedge clk_core) begin
    if (design_delimiter) begin
      delimiter_time = $realtime;
    end
  end

  // Reset edges within MARGIN_NS of a clock edge would race, so a trial moves them away
  function automatic bit clear_of_edges(realtime at);
    real core_phase;
    real line_phase;

    core_phase = at - 0.5 * $floor(at / 0.5);
    line_phase = (at - 0.311) - (L25_PERIOD_NS / 2.0) * $floor((at - 0.311) / (L25_PERIOD_NS / 2.0));
    return core_phase > MARGIN_NS && core_phase < 0.5 - MARGIN_NS
           && line_phase > MARGIN_NS && line_phase < L25_PERIOD_NS / 2.0 - MARGIN_NS;
  endfunction

  typedef struct {
    real phase;
    bit busy;
    real line_at;
    real line_width;
    real second_at;
    real second_width;
    real core_at;
    real core_width;
    int preamble_words;
    int offset;
    real rate_at;
    int rate_cycles;
    real second_rate_at;
    int second_rate_cycles;
  } trial_t;

  // Run one trial from an l25 edge, whose clk_core phase it records
  // Each pulse is given by its start from that edge and its width, and a width of 0 leaves it out. The
  // burst starts on the first line cycle after the last line release.
  int close_edges = 0;

  task automatic toggle(ref logic signal, input logic value);
    close_edges += int'(!clear_of_edges($realtime));
    signal = value;
  endtask

  task automatic pulse(ref logic signal, input real at, input real width);
    if (width > 0.0) begin
      #(at);
      toggle(signal, 1'b0);
      #(width);
      toggle(signal, 1'b1);
    end
  endtask

  task automatic run_trial(inout trial_t trial, output int difference_count, output string difference);
    realtime edge_time;
    realtime release_at;

    if (trial.busy) begin
      put_burst(1, 0);
      repeat (300) @(posedge clk_l25);
    end
    repeat (1 + $urandom % 8) @(posedge clk_l25);
    edge_time = $realtime;
    delimiter_time = 0.0;
    trial.phase = edge_time - 0.5 - $floor(edge_time - 0.5);
    release_at = trial.line_at + trial.line_width;
    if (trial.second_width > 0.0 && trial.second_at + trial.second_width > release_at) begin
      release_at = trial.second_at + trial.second_width;
    end
    differences = 0;
    close_edges = 0;

    fork
      pulse(rst_line_n, trial.line_at, trial.line_width);
      pulse(rst_line_n, trial.second_at, trial.second_width);
      pulse(rst_core_n, trial.core_at, trial.core_width);
      if (trial.rate_cycles > 0) begin
        #(trial.rate_at);
        @(negedge clk_core);
        rate_10g = 1'b1;
        repeat (trial.rate_cycles) @(negedge clk_core);
        rate_10g = 1'b0;
        if (trial.second_rate_cycles > 0) begin
          #(trial.second_rate_at);
          @(negedge clk_core);
          rate_10g = 1'b1;
          repeat (trial.second_rate_cycles) @(negedge clk_core);
          rate_10g = 1'b0;
        end
      end
      begin
        #(trial.line_at);
        line_bits.delete();
        #(release_at - trial.line_at);
        put_burst(trial.preamble_words, trial.offset);
      end
    join
    repeat (WINDOW_CYCLES) @(posedge clk_l25);
    difference_count = differences;
    difference = $sformatf("%s, delimiter event at %0.3f", first_difference, delimiter_time - edge_time);

    // settle both copies
    rst_line_n = 1'b0;
    line_bits.delete();
    #(40);
    rst_core_n = 1'b0;
    #(10);
    rst_core_n = 1'b1;
    #(20);
    rst_line_n = 1'b1;
    #(60);
  endtask

  function automatic real draw(real low, real high);
    return low + real'($urandom % int'((high - low) * 1000.0)) / 1000.0;
  endfunction

  initial begin
    trial_t trial;
    int trials;
    int found;
    int count;
    int seed;
    int mode;
    string text;

    if (!$value$plusargs("trials=%d", trials)) trials = 1000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    void'($urandom(seed));
    #(40);
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    #(200);

    found = 0;
    for (int t = 0; t < trials; t++) begin
      trial.busy = mode == 1;
      trial.line_at = draw(0.0, L25_PERIOD_NS);
      trial.line_width = draw(0.2, mode == 1 ? 8.0 : 30.0);
      trial.second_at = trial.line_at + trial.line_width + draw(0.2, 16.0);
      trial.second_width = $urandom % 4 == 0 ? 0.0 : draw(0.2, 8.0);
      trial.core_at = trial.second_at + trial.second_width + draw(-20.0, 24.0);
      trial.core_width = $urandom % 4 == 0 ? 0.0 : draw(0.2, 6.0);
      if (mode == 1) begin
        // core pulse first, the line pulses after its flush
        trial.core_at = draw(0.0, L25_PERIOD_NS);
        trial.core_width = draw(0.2, 6.0);
        trial.line_at = trial.core_at + trial.core_width + draw(0.0, 26.0);
        trial.second_at = trial.line_at + trial.line_width + draw(0.2, 12.0);
      end
      trial.rate_cycles = 0;
      trial.second_rate_cycles = 0;
      if (mode == 3) begin
        // two short RATE_10G pulses a few cycles apart, shortly after a core pulse, during a burst
        trial.busy = 1'b1;
        trial.core_at = draw(0.0, L25_PERIOD_NS);
        trial.core_width = draw(0.2, 6.0);
        trial.rate_at = trial.core_at + trial.core_width + draw(0.0, 10.0);
        trial.rate_cycles = 1 + $urandom % 2;
        trial.second_rate_at = draw(2.0, 14.0);
        trial.second_rate_cycles = 1 + $urandom % 2;
        trial.line_width = 0.0;
        trial.second_width = 0.0;
        trial.line_at = trial.core_at + trial.core_width + 60.0;
      end
      if (mode == 2) begin
        // a short RATE_10G pulse, as a CTRL write cut by the configuration reset gives
        trial.busy = 1'b1;
        trial.rate_at = draw(0.0, 30.0);
        trial.rate_cycles = 1 + $urandom % 3;
        trial.line_width = $urandom % 2 == 0 ? 0.0 : trial.line_width;
      end
      if (trial.core_at < 0.0) begin
        trial.core_at = 0.0;
      end
      trial.preamble_words = $urandom % 5;
      trial.offset = $urandom % SERDES_WIDTH;
      run_trial(trial, count, text);
      if (count != 0) begin
        found++;
        $display("DIFFERENCE trial %0d close %0d phase %0.6f busy %0d line_at %0.3f line_width %0.3f second_at %0.3f second_width %0.3f core_at %0.3f core_width %0.3f preamble %0d offset %0d rate_at %0.3f rate_cycles %0d second_rate_at %0.3f second_rate_cycles %0d: %0d cycles, first at %s",
                 t, close_edges, trial.phase, trial.busy, trial.line_at, trial.line_width, trial.second_at, trial.second_width,
                 trial.core_at, trial.core_width, trial.preamble_words, trial.offset, trial.rate_at, trial.rate_cycles,
                 trial.second_rate_at, trial.second_rate_cycles, count, text);
      end
    end
    $display("SEARCH DONE %0d trials, %0d with a difference, %0d and %0d words taken, line_ready fell %0d times",
             trials, found, design_words, mutant_words, ready_falls);
    $finish;
  end

endmodule
