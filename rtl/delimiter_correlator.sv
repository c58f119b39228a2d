// Start delimiter correlator
module delimiter_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] rxd,
  input  logic [3:0]  threshold,
  output logic [31:0] data_out,
  output logic        hit,
  output logic [4:0]  hit_offset
);

  // count the ones of a 16-bit group
  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // lowest set flag as {any, index}
  function automatic logic [5:0] lowest_set(input logic [31:0] flags);
    logic [15:0] any2;
    logic [7:0]  any4;
    logic [3:0]  any8;
    logic [1:0]  any16;
    logic        index2 [16];
    logic [1:0]  index4 [8];
    logic [2:0]  index8 [4];
    logic [3:0]  index16 [2];
    logic [4:0]  index32;
    for (int i = 0; i < 16; i++) begin
      any2[i] = flags[2*i] | flags[2*i+1];
      index2[i] = ~flags[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      any4[i] = any2[2*i] | any2[2*i+1];
      index4[i] = any2[2*i] ? {1'b0, index2[2*i]} : {1'b1, index2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      any8[i] = any4[2*i] | any4[2*i+1];
      index8[i] = any4[2*i] ? {1'b0, index4[2*i]} : {1'b1, index4[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      any16[i] = any8[2*i] | any8[2*i+1];
      index16[i] = any8[2*i] ? {1'b0, index8[2*i]} : {1'b1, index8[2*i+1]};
    end
    index32 = any16[0] ? {1'b0, index16[0]} : {1'b1, index16[1]};
    return {any16[0] | any16[1], index32};
  endfunction

  logic [31:0] previous_word;
  logic [31:0] older_word;
  logic [94:0] window;
  logic [4:0]  group_count [32][4];
  logic [31:0] match;
  logic [5:0]  lowest;
  logic [3:0]  primed;

  // stream history, also the data delay
  always_ff @(posedge clk) begin
    previous_word <= rxd;
    older_word <= previous_word;
    data_out <= older_word;
  end

  // The delimiter at offset o ends just before bit o of the newest word, so bit 31 is never compared.
  assign window = {rxd[30:0], previous_word, older_word};

  // stage 1: mismatches of each 16-bit group at each offset
  for (genvar offset = 0; offset < 32; offset++) begin : g_offset
    for (genvar part = 0; part < 4; part++) begin : g_part
      always_ff @(posedge clk) begin
        group_count[offset][part] <= ones16(window[offset+16*part +: 16] ^ rxpcs_pkg::START_DELIMITER[16*part +: 16]);
      end
    end
  end

  // stage 2: whole delimiter against the threshold
  for (genvar offset = 0; offset < 32; offset++) begin : g_total
    logic [6:0] total;
    assign total = 7'(group_count[offset][0]) + 7'(group_count[offset][1]) + 7'(group_count[offset][2]) + 7'(group_count[offset][3]);
    always_ff @(posedge clk) begin
      match[offset] <= total <= 7'(threshold);
    end
  end

  // stage 3: lowest matching offset
  assign lowest = lowest_set(match);

  // Hold hit low until the window and both count stages carry data taken after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed <= '0;
    end else begin
      primed <= {primed[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= primed[3] & lowest[5];
    end
  end

  always_ff @(posedge clk) begin
    hit_offset <= lowest[4:0];
  end

endmodule
