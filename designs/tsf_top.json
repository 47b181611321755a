{
  "top": "tsf_top",
  "files": [
    "rtl/tsf_top.sv",
    "rtl/tsf_distributor.sv",
    "rtl/tsf_sector_stage.sv",
    "rtl/tsf_merger.sv",
    "rtl/tsf_record_buffer.sv",
    "rtl/tsf_apb_bridge.sv",
    "rtl/tsf_apb_regs.sv",
    "rtl/tsf_event_counter.sv",
    "rtl/tsf_mbist.sv",
    "rtl/tsf_tap.sv",
    "rtl/tsf_slice.sv",
    "rtl/tsf_bucket_writer.sv",
    "rtl/tsf_search.sv",
    "rtl/tsf_cand_table.sv",
    "rtl/tsf_fit.sv",
    "rtl/tsf_emitter.sv",
    "rtl/tsf_slice_bist.sv",
    "rtl/tsf_sram_2p256x32.sv",
    "rtl/tsf_sram_1p256x64.sv",
    "rtl/tsf_sync.sv",
    "rtl/tsf_reset_sync.sv",
    "rtl/tsf_clock_gate.sv",
    "rtl/tsf_clock_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsf_tb",
    "files": ["tb/tsf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=backpressure",
      "+test=enable",
      "+test=dense",
      "+test=bist",
      "+test=apb",
      "+test=merge_edge",
      "+test=straight",
      "+test=tap_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsf_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "tsf_slice"],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
