// AXI4-Lite registers
module axil_registers (
  input  logic            clk_cfg,
  input  logic            cfg_rst_n,
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic            cfg_phase,

  // AXI4-Lite slave, clk_cfg domain
  input  logic            s_axil_awvalid,
  output logic            s_axil_awready,
  input  logic [11:0]     s_axil_awaddr,
  input  logic            s_axil_wvalid,
  output logic            s_axil_wready,
  input  logic [31:0]     s_axil_wdata,
  input  logic [3:0]      s_axil_wstrb,
  output logic            s_axil_bvalid,
  input  logic            s_axil_bready,
  output logic [1:0]      s_axil_bresp,
  input  logic            s_axil_arvalid,
  output logic            s_axil_arready,
  input  logic [11:0]     s_axil_araddr,
  output logic            s_axil_rvalid,
  input  logic            s_axil_rready,
  output logic [31:0]     s_axil_rdata,
  output logic [1:0]      s_axil_rresp,

  // status, clk_core domain
  input  logic [7:0]      mac_ready,
  input  logic [7:0]      line_ready,
  input  logic [7:0]      flushing,
  input  logic [7:0]      in_flight,

  // events, clk_core domain, one cycle each
  input  logic [7:0]      evt_delimiter,
  input  logic [7:0]      evt_burst_end,
  input  logic [7:0]      evt_codeword,
  input  logic [7:0]      evt_cw_dropped,
  input  logic [7:0]      evt_crc_error,
  input  logic [7:0]      evt_ret_dropped,
  input  logic [7:0]      evt_payload,
  input  logic [7:0]      evt_payload_cut,
  input  logic [7:0]      evt_overflow,
  input  logic [7:0]      evt_ret_malformed,

  // channel control, clk_core domain
  output logic [7:0]      cfg_enable,
  output logic [7:0]      cfg_rate_10g,
  output logic [7:0][3:0] cfg_threshold
);

  import rxpcs_pkg::*;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [11:0] CHANNEL_END = REG_CHANNEL_BASE + 12'(CHANNELS * REG_CHANNEL_STRIDE);
  localparam int KINDS = 9;
  localparam logic [5:0] LAST_COUNTER = REG_CH_RET_MALFORMED;

  // Error kinds hold at the top of their count
  localparam logic [KINDS-1:0] SATURATES = 9'b1_1011_1000;

  // Counters in the core domain, in register order
  // RET_DROPPED takes the return path's drops and the payload buffer's cuts, which can come in one cycle.
  localparam int RET_DROPPED_KIND = int'(REG_CH_RET_DROPPED) / 4 - 1;

  logic [7:0][KINDS-1:0]       event_pulse;
  logic [7:0][KINDS-1:0]       event_double;
  logic [7:0][KINDS-1:0][15:0] counter;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_counter
    assign event_pulse[c] = {evt_ret_malformed[c], evt_overflow[c], evt_payload[c],
                             evt_ret_dropped[c] || evt_payload_cut[c], evt_crc_error[c], evt_cw_dropped[c],
                             evt_codeword[c], evt_burst_end[c], evt_delimiter[c]};
    assign event_double[c] = KINDS'(evt_ret_dropped[c] && evt_payload_cut[c]) << RET_DROPPED_KIND;

    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      logic [15:0] step;

      // Add two events at 65,534 as one, so that the counter stops at its top
      assign step = event_double[c][k] && !(SATURATES[k] && counter[c][k] == 16'hFFFE) ? 16'd2 : 16'd1;

      always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
          counter[c][k] <= 16'd0;
        end else if (event_pulse[c][k] && !(SATURATES[k] && counter[c][k] == 16'hFFFF)) begin
          counter[c][k] <= counter[c][k] + step;
        end
      end
    end
  end

  // Channel control in the configuration domain
  logic [7:0]      enable_field;
  logic [7:0]      rate_field;
  logic [7:0][3:0] threshold_field;
  logic [31:0]     scratch;

  // Re-register the control fields in the core domain. The copy has no reset,
  // so a core reset changes no channel's rate or enable.
  always_ff @(posedge clk_core) begin
    if (!cfg_rst_n) begin
      cfg_enable <= 8'd0;
      cfg_rate_10g <= 8'd0;
      cfg_threshold <= {CHANNELS{THRESHOLD_RESET}};
    end else begin
      cfg_enable <= enable_field;
      cfg_rate_10g <= rate_field;
      cfg_threshold <= threshold_field;
    end
  end

  // Ready pulses, one cycle each; nothing is taken in reset
  logic write_ready;
  logic read_ready;
  logic write_taken;
  logic read_taken;

  assign s_axil_awready = write_ready && cfg_rst_n;
  assign s_axil_wready = write_ready && cfg_rst_n;
  assign s_axil_arready = read_ready && cfg_rst_n;
  assign write_taken = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
  assign read_taken = s_axil_arready && s_axil_arvalid;

  // Decode the write address
  logic [11:0] write_word;
  logic [8:0]  write_offset;
  logic        write_channel_hit;
  logic        write_mapped;
  logic [2:0]  write_channel;

  assign write_word = {s_axil_awaddr[11:2], 2'b00};
  assign write_offset = 9'(write_word - REG_CHANNEL_BASE);
  assign write_channel_hit = write_word >= REG_CHANNEL_BASE && write_word < CHANNEL_END;
  assign write_channel = write_offset[8:6];

  always_comb begin
    if (write_channel_hit) begin
      write_mapped = write_offset[5:0] <= LAST_COUNTER;
    end else begin
      write_mapped = write_word == REG_ID || write_word == REG_STATUS
                     || write_word == REG_IN_FLIGHT || write_word == REG_SCRATCH;
    end
  end

  // Decode the read address: configuration registers at once, core registers
  // from the held address
  logic [11:0] read_word;
  logic [8:0]  read_offset;
  logic        read_channel_hit;
  logic [2:0]  read_channel;
  logic        read_mapped;
  logic        read_from_core;
  logic [31:0] read_value;

  assign read_word = {s_axil_araddr[11:2], 2'b00};
  assign read_offset = 9'(read_word - REG_CHANNEL_BASE);
  assign read_channel_hit = read_word >= REG_CHANNEL_BASE && read_word < CHANNEL_END;
  assign read_channel = read_offset[8:6];

  always_comb begin
    read_mapped = 1'b1;
    read_from_core = 1'b0;
    read_value = 32'd0;
    if (read_channel_hit) begin
      if (read_offset[5:0] == REG_CH_CTRL) begin
        read_value = {20'd0, threshold_field[read_channel], 6'd0, rate_field[read_channel], enable_field[read_channel]};
      end else if (read_offset[5:0] <= LAST_COUNTER) begin
        read_from_core = 1'b1;
      end else begin
        read_mapped = 1'b0;
      end
    end else begin
      case (read_word)
        REG_ID:        read_value = ID_VALUE;
        REG_STATUS:    read_from_core = 1'b1;
        REG_IN_FLIGHT: read_from_core = 1'b1;
        REG_SCRATCH:   read_value = scratch;
        default:       read_mapped = 1'b0;
      endcase
    end
  end

  // Core register picked by the held address
  logic        core_status;
  logic        core_in_flight;
  logic [2:0]  core_channel;
  logic [3:0]  core_kind;
  logic [15:0] core_count;
  logic [31:0] core_value;
  logic [31:0] core_sample;

  // Pick the counter with a compare per kind, since core_kind also takes codes above the last one
  always_comb begin
    core_count = 16'd0;
    for (int k = 0; k < KINDS; k++) begin
      if (core_kind == 4'(k)) begin
        core_count = counter[core_channel][k];
      end
    end
  end

  always_comb begin
    if (core_status) begin
      core_value = {8'd0, flushing, line_ready, mac_ready};
    end else if (core_in_flight) begin
      core_value = {24'd0, in_flight};
    end else begin
      core_value = {16'd0, core_count};
    end
  end

  // Sample core registers only at core edges between clk_cfg edges. A sample
  // taken at a shared edge would see the new value in simulation and the old
  // one in the cells.
  always_ff @(posedge clk_core) begin
    if (cfg_phase) begin
      core_sample <= core_value;
    end
  end

  // Write channel and response
  logic write_error;
  logic read_error;

  logic bvalid_reg;
  logic rvalid_reg;

  // hold the valids low while the configuration domain is in reset, even with clk_cfg stopped
  assign s_axil_bvalid = bvalid_reg && cfg_rst_n;
  assign s_axil_rvalid = rvalid_reg && cfg_rst_n;
  assign s_axil_bresp = (write_error && cfg_rst_n) ? RESP_SLVERR : RESP_OKAY;
  assign s_axil_rresp = (read_error && cfg_rst_n) ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      write_ready <= 1'b0;
      bvalid_reg <= 1'b0;
      write_error <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && !s_axil_bvalid;
      if (write_taken) begin
        bvalid_reg <= 1'b1;
        write_error <= !write_mapped;
      end else if (s_axil_bready) begin
        bvalid_reg <= 1'b0;
      end
    end
  end

  // Writable registers, written at the edge that takes the write
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      scratch <= 32'd0;
      enable_field <= 8'd0;
      rate_field <= 8'd0;
      threshold_field <= {CHANNELS{THRESHOLD_RESET}};
    end else if (write_taken) begin
      if (write_word == REG_SCRATCH) begin
        for (int b = 0; b < 4; b++) begin
          if (s_axil_wstrb[b]) begin
            scratch[8*b +: 8] <= s_axil_wdata[8*b +: 8];
          end
        end
      end
      if (write_channel_hit && write_offset[5:0] == REG_CH_CTRL) begin
        if (s_axil_wstrb[0]) begin
          enable_field[write_channel] <= s_axil_wdata[0];
          rate_field[write_channel] <= s_axil_wdata[1];
        end
        if (s_axil_wstrb[1]) begin
          threshold_field[write_channel] <= s_axil_wdata[11:8];
        end
      end
    end
  end

  // Read channel. A configuration register is sampled at the edge that takes
  // the address, so a write taken at the same edge is not seen, and a core
  // register at the core edge after it.
  logic read_busy;
  logic read_core;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      read_ready <= 1'b0;
      read_busy <= 1'b0;
      read_core <= 1'b0;
      read_error <= 1'b0;
      rvalid_reg <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      read_ready <= s_axil_arvalid && !read_ready && !read_busy && !s_axil_rvalid;
      if (read_taken) begin
        read_busy <= 1'b1;
        read_core <= read_from_core;
        read_error <= !read_mapped;
        s_axil_rdata <= read_value;
      end else if (read_busy) begin
        read_busy <= 1'b0;
        rvalid_reg <= 1'b1;
        if (read_core) begin
          s_axil_rdata <= core_sample;
        end
      end else if (s_axil_rready) begin
        rvalid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_taken) begin
      core_status <= read_word == REG_STATUS;
      core_in_flight <= read_word == REG_IN_FLIGHT;
      core_channel <= read_channel;
      core_kind <= read_offset[5:2] - 4'd1;
    end
  end

  // Address bits 1:0 are ignored, as only whole words are accessed.
  logic unused_byte_address;
  assign unused_byte_address = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

endmodule
