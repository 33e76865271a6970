{
  "top": "bsa_top",
  "files": [
    "rtl/bsa_sync.v",
    "rtl/bsa_reset_sync.v",
    "rtl/bsa_clock_gate.v",
    "rtl/bsa_sram_2p.v",
    "rtl/bsa_squarer.v",
    "rtl/bsa_bank.v",
    "rtl/bsa_sample_store.v",
    "rtl/bsa_group_buffer.v",
    "rtl/bsa_slice_control.v",
    "rtl/bsa_slice.v",
    "rtl/bsa_sram_1p.v",
    "rtl/bsa_crc32.v",
    "rtl/bsa_parser.v",
    "rtl/bsa_matcher.v",
    "rtl/bsa_count_ones.v",
    "rtl/bsa_distributor.v",
    "rtl/bsa_drain_sequencer.v",
    "rtl/bsa_drain_fifo.v",
    "rtl/bsa_merger.v",
    "rtl/bsa_revision.v",
    "rtl/bsa_registers.v",
    "rtl/bsa_bridge_core.v",
    "rtl/bsa_ahb_port.v",
    "rtl/bsa_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.353,
      "target_ns": 7.353
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsa_top_tb",
    "files": [
      "model/bsa_model.sv",
      "tb/bsa_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=lossless",
      "+test=dropped_pulses",
      "+test=window",
      "+test=swap",
      "+test=drain_hold",
      "+test=forwarding",
      "+test=frame_errors",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/bsa_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bsa_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bsa_top_func.sdc",
      "constraints/bsa_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dropped_pulses",
    "claimed": 0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
