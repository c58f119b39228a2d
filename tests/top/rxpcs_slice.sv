// Slice stand-in for the top bench
module rxpcs_slice #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         clk_core,
  input  logic         clk_l25,
  input  logic         clk_l10,
  input  logic         clk_m25,
  input  logic         clk_m10,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         rst_core_n,
  input  logic         cfg_enable,
  input  logic         cfg_rate_10g,
  input  logic [3:0]   cfg_threshold,
  output logic         ing_valid,
  output logic [127:0] ing_data,
  output logic [7:0]   ing_index,
  output logic         line_ready,
  input  logic         egr_valid,
  input  logic [127:0] egr_data,
  input  logic         egr_first,
  output logic         egr_ready,
  output logic         mac_ready,
  output logic         evt_delimiter,
  output logic         evt_burst_end,
  output logic         evt_overflow,
  input  logic [31:0]  serdes_rxd,
  output logic [63:0]  mac_rxd,
  output logic [7:0]   mac_rxc,
  input  logic         rst_line_n,
  input  logic         rst_mac_n,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  import top_bench_pkg::*;

  localparam int CORE_PERIOD_PS = 1000;

  // The bench drives each channel's number on its SerDes pins
  logic [2:0] channel;
  assign channel = serdes_rxd[2:0];

  assign mac_rxd = '0;
  assign mac_rxc = '0;
  assign scan_out = '0;

  // Send queued words at the line rate
  longint ingress_credit = 0;

  always @(posedge clk_core) begin
    ing_valid <= 1'b0;
    if (!rst_core_n) begin
      ingress_queue[channel].delete();
    end
    if (ingress_credit < longint'(ingress_period_ps[channel])) begin
      ingress_credit += CORE_PERIOD_PS;
    end
    if (rst_core_n && ingress_credit >= longint'(ingress_period_ps[channel])
        && ingress_queue[channel].size() > 0) begin
      ingress_word_t word;
      word = ingress_queue[channel].pop_front();
      ing_valid <= 1'b1;
      ing_index <= word.index;
      ing_data <= word.data;
      ingress_credit -= longint'(ingress_period_ps[channel]);
    end
    line_ready <= rst_core_n && line_up[channel];
    mac_ready <= rst_core_n && mac_up[channel];
  end

  // Egress FIFO drained at the MAC rate, header words at once
  egress_word_t fifo [$];
  int           fifo_count = 0;
  longint       drain_credit = 0;

  assign egr_ready = mac_ready && fifo_count < FIFO_DEPTH;

  always @(posedge clk_core) begin
    if (egr_valid && !egr_ready) begin
      $error("channel %0d: egress word offered without room", channel);
    end
    if (egr_valid && egr_ready) begin
      fifo.push_back({egr_first, egr_data});
      egress_log[channel].push_back({egr_first, egr_data});
    end
    if (!mac_up[channel] || !rst_core_n) begin
      fifo.delete();
      drain_credit = 0;
    end else if (fifo.size() > 0) begin
      if (fifo[0].first) begin
        void'(fifo.pop_front());
      end else begin
        if (drain_credit < longint'(egress_period_ps[channel])) begin
          drain_credit += CORE_PERIOD_PS;
        end
        if (drain_credit >= longint'(egress_period_ps[channel])) begin
          void'(fifo.pop_front());
          drain_credit -= longint'(egress_period_ps[channel]);
        end
      end
    end
    fifo_count <= fifo.size();
  end

  // Events asked for by the bench, one per cycle of each kind
  always @(posedge clk_core) begin
    evt_delimiter <= 1'b0;
    evt_burst_end <= 1'b0;
    evt_overflow <= 1'b0;
    if (rst_core_n) begin
      if (event_requests[channel][0] > 0) begin
        evt_delimiter <= 1'b1;
        event_requests[channel][0]--;
      end
      if (event_requests[channel][1] > 0) begin
        evt_burst_end <= 1'b1;
        event_requests[channel][1]--;
      end
      if (event_requests[channel][2] > 0) begin
        evt_overflow <= 1'b1;
        event_requests[channel][2]--;
      end
    end
  end

  // Record the configuration that reaches the slice
  always @(posedge clk_core) begin
    seen_enable[channel] = cfg_enable;
    seen_rate_10g[channel] = cfg_rate_10g;
    seen_threshold[channel] = cfg_threshold;
  end

endmodule
