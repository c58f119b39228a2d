{
  "top": "rxpcs_top",
  "files": [
    "rtl/rxpcs_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/clock_select.sv",
    "rtl/glitch_free_clock_mux.sv",
    "rtl/event_synchronizer.sv",
    "rtl/async_fifo.sv",
    "rtl/delimiter_correlator.sv",
    "rtl/block_aligner.sv",
    "rtl/idle_reinserter.sv",
    "rtl/slice_control.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/codeword_buffer.sv",
    "rtl/payload_buffer.sv",
    "rtl/decoder_dispatcher.sv",
    "rtl/return_path.sv",
    "rtl/axil_registers.sv",
    "rtl/clock_divider.sv",
    "rtl/rxpcs_slice.sv",
    "rtl/rxpcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_l25",
      "period_ns": 1.241212,
      "target_ns": 1.241212
    },
    {
      "port": "clk_l10",
      "period_ns": 3.10303,
      "target_ns": 3.10303
    },
    {
      "port": "clk_m25",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "clk_m10",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxpcs_tb",
    "files": [
      "tb/rxpcs_tb_pkg.sv",
      "tb/rxpcs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden",
      "tests/cases/reset_phases",
      "tests/cases/reset_phases_return"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=mixed",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_line",
      "+test=reset_mac",
      "+test=delimiter",
      "+test=backpressure",
      "+test=latency_max",
      "+test=rate_switch",
      "+test=malformed +saturate",
      "+test=golden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxpcs_model",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "rxpcs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxpcs_top/setup.tcl",
    "sdc": [
      "constraints/rxpcs_top_func25.sdc",
      "constraints/rxpcs_top_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoder_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
