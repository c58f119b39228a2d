// Mutant equivalence proofs
module event_toggle_proof (
  input  logic src_clk,
  input  logic dst_clk,
  input  logic src_rst_n,
  input  logic src_event,
  input  logic rst_core_n,
  input  logic dst_hold
);

  logic dst_rst_n;
  logic design_event;
  logic mutant_event;

  // The negative control takes the destination reset straight from the input, as if cut out.
`ifdef CUT_RESET
  assign dst_rst_n = rst_core_n;
`else
  reset_synchronizer u_core_reset (
    .clk      (dst_clk),
    .rst_in_n (rst_core_n),
    .rst_out_n(dst_rst_n)
  );
`endif

  event_synchronizer u_design (
    .src_clk  (src_clk),
    .src_rst_n(src_rst_n),
    .src_event(src_event),
    .dst_clk  (dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_hold (dst_hold),
    .dst_event(design_event)
  );

  event_synchronizer_mutant u_mutant (
    .src_clk  (src_clk),
    .src_rst_n(src_rst_n),
    .src_event(src_event),
    .dst_clk  (dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_hold (dst_hold),
    .dst_event(mutant_event)
  );

  always_comb begin
    assert (design_event == mutant_event);
  end

endmodule

module counter_sample_proof (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        s_axil_aresetn,
  input  logic        s_axil_awvalid,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bready,
  input  logic        s_axil_arvalid,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_rready,
  input  logic [7:0]  mac_ready_next,
  input  logic [7:0]  line_ready_next,
  input  logic [7:0]  flushing_next,
  input  logic [7:0]  in_flight_next,
  input  logic [7:0]  evt_delimiter,
  input  logic [7:0]  evt_burst_end,
  input  logic [7:0]  evt_codeword,
  input  logic [7:0]  evt_cw_dropped,
  input  logic [7:0]  evt_crc_error,
  input  logic [7:0]  evt_ret_dropped,
  input  logic [7:0]  evt_payload,
  input  logic [7:0]  evt_payload_cut,
  input  logic [7:0]  evt_overflow,
  input  logic [7:0]  evt_ret_malformed
);

  logic test_mode;
  logic core_rst_n;
  logic divider_clock;
  logic clk_cfg;
  logic cfg_phase;
  logic cfg_rst_n;

  // Test mode
`ifdef ANY_TEST_MODE
  (* anyconst *) logic test_mode_setting;
  assign test_mode = test_mode_setting;
`else
  assign test_mode = 1'b0;
`endif

  // Clocks and resets as in the top
  reset_synchronizer u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  clock_divider u_clock_divider (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .clk_cfg    (divider_clock),
    .cfg_phase  (cfg_phase)
  );

  // The negative control delays clk_cfg by one step, as the simulator's delta order does.
`ifdef LATE_CFG_CLOCK
  always @($global_clock) clk_cfg <= divider_clock;
`else
  assign clk_cfg = divider_clock;
`endif

  reset_synchronizer u_cfg_reset (
    .clk       (clk_cfg),
    .rst_in_n  (s_axil_aresetn),
    .rst_out_n (cfg_rst_n)
  );

  // Status registers. In the top each is a clk_core register that a copy of the core reset clears,
  // so a status read cannot change while the core reset stops clk_cfg.
  logic [7:0] mac_ready;
  logic [7:0] line_ready;
  logic [7:0] flushing;
  logic [7:0] in_flight;

`ifdef FREE_STATUS
  assign {mac_ready, line_ready, flushing, in_flight} = {mac_ready_next, line_ready_next, flushing_next, in_flight_next};
`else
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      {mac_ready, line_ready, flushing, in_flight} <= '0;
    end else begin
      {mac_ready, line_ready, flushing, in_flight} <= {mac_ready_next, line_ready_next, flushing_next, in_flight_next};
    end
  end
`endif

  // Outputs of both copies
  typedef struct packed {
    logic            awready;
    logic            wready;
    logic            bvalid;
    logic [1:0]      bresp;
    logic            arready;
    logic            rvalid;
    logic [31:0]     rdata;
    logic [1:0]      rresp;
    logic [7:0]      enable;
    logic [7:0]      rate_10g;
    logic [7:0][3:0] threshold;
  } block_outputs_t;

  block_outputs_t design_out;
  block_outputs_t mutant_out;

  axil_registers u_design (
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (cfg_rst_n),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .cfg_phase         (cfg_phase),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (design_out.awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (design_out.wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (design_out.bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (design_out.bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (design_out.arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (design_out.rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (design_out.rdata),
    .s_axil_rresp      (design_out.rresp),
    .mac_ready         (mac_ready),
    .line_ready        (line_ready),
    .flushing          (flushing),
    .in_flight         (in_flight),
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
    .cfg_enable        (design_out.enable),
    .cfg_rate_10g      (design_out.rate_10g),
    .cfg_threshold     (design_out.threshold)
  );

  axil_registers_mutant u_mutant (
    .clk_cfg           (clk_cfg),
    .cfg_rst_n         (cfg_rst_n),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .cfg_phase         (cfg_phase),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (mutant_out.awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (mutant_out.wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (mutant_out.bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (mutant_out.bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (mutant_out.arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (mutant_out.rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (mutant_out.rdata),
    .s_axil_rresp      (mutant_out.rresp),
    .mac_ready         (mac_ready),
    .line_ready        (line_ready),
    .flushing          (flushing),
    .in_flight         (in_flight),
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
    .cfg_enable        (mutant_out.enable),
    .cfg_rate_10g      (mutant_out.rate_10g),
    .cfg_threshold     (mutant_out.threshold)
  );

  always_comb begin
    assert (design_out == mutant_out);
  end

endmodule
