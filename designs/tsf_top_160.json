{
  "top": "tsf_top",
  "files": [
    "build/tsf_top_eco1/source/rtl/tsf_top.sv",
    "build/tsf_top_eco1/source/rtl/tsf_distributor.sv",
    "build/tsf_top_eco1/source/rtl/tsf_sector_stage.sv",
    "build/tsf_top_eco1/source/rtl/tsf_merger.sv",
    "build/tsf_top_eco1/source/rtl/tsf_record_buffer.sv",
    "build/tsf_top_eco1/source/rtl/tsf_apb_bridge.sv",
    "build/tsf_top_eco1/source/rtl/tsf_apb_regs.sv",
    "build/tsf_top_eco1/source/rtl/tsf_event_counter.sv",
    "build/tsf_top_eco1/source/rtl/tsf_mbist.sv",
    "build/tsf_top_eco1/source/rtl/tsf_tap.sv",
    "build/tsf_top_eco1/source/rtl/tsf_slice.sv",
    "build/tsf_top_eco1/source/rtl/tsf_bucket_writer.sv",
    "build/tsf_top_eco1/source/rtl/tsf_search.sv",
    "build/tsf_top_eco1/source/rtl/tsf_cand_table.sv",
    "build/tsf_top_eco1/source/rtl/tsf_fit.sv",
    "build/tsf_top_eco1/source/rtl/tsf_emitter.sv",
    "build/tsf_top_eco1/source/rtl/tsf_slice_bist.sv",
    "build/tsf_top_eco1/source/rtl/tsf_sram_2p256x32.sv",
    "build/tsf_top_eco1/source/rtl/tsf_sram_1p256x64.sv",
    "build/tsf_top_eco1/source/rtl/tsf_sync.sv",
    "build/tsf_top_eco1/source/rtl/tsf_reset_sync.sv",
    "build/tsf_top_eco1/source/rtl/tsf_clock_gate.sv",
    "build/tsf_top_eco1/source/rtl/tsf_clock_mux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsf_tb",
    "files": [
      "build/tsf_top_eco1/source/tb/tsf_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CASE_DIR": "\"build/tsf_top_eco1/source/tests/cases\""
    },
    "data": [
      "build/tsf_top_eco1/source/tests/cases"
    ],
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
      "+test=late",
      "+test=straight",
      "+test=tap_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tsf_top_eco1/source/model/tsf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "tsf_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}