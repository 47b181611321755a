{
  "top": "tsf_slice",
  "files": [
    "build/tsf_lp/source/rtl/tsf_slice.sv",
    "build/tsf_lp/source/rtl/tsf_bucket_writer.sv",
    "build/tsf_lp/source/rtl/tsf_search.sv",
    "build/tsf_lp/source/rtl/tsf_cand_table.sv",
    "build/tsf_lp/source/rtl/tsf_fit.sv",
    "build/tsf_lp/source/rtl/tsf_emitter.sv",
    "build/tsf_lp/source/rtl/tsf_slice_bist.sv",
    "build/tsf_lp/source/rtl/tsf_sram_2p256x32.sv",
    "build/tsf_lp/source/rtl/tsf_sram_1p256x64.sv",
    "build/tsf_lp/source/rtl/tsf_reset_sync.sv",
    "build/tsf_lp/source/rtl/tsf_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsf_tb",
    "instance": "dut.u_slice0",
    "files": [
      "build/tsf_lp/source/rtl/tsf_top.sv",
      "build/tsf_lp/source/rtl/tsf_distributor.sv",
      "build/tsf_lp/source/rtl/tsf_sector_stage.sv",
      "build/tsf_lp/source/rtl/tsf_merger.sv",
      "build/tsf_lp/source/rtl/tsf_record_buffer.sv",
      "build/tsf_lp/source/rtl/tsf_apb_bridge.sv",
      "build/tsf_lp/source/rtl/tsf_apb_regs.sv",
      "build/tsf_lp/source/rtl/tsf_event_counter.sv",
      "build/tsf_lp/source/rtl/tsf_mbist.sv",
      "build/tsf_lp/source/rtl/tsf_tap.sv",
      "build/tsf_lp/source/rtl/tsf_sync.sv",
      "build/tsf_lp/source/rtl/tsf_clock_mux.sv",
      "build/tsf_lp/source/tb/tsf_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CASE_DIR": "\"build/tsf_lp/source/tests/cases\""
    },
    "data": [
      "build/tsf_lp/source/tests/cases"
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
  "model": "build/tsf_lp/source/model/tsf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
