{
  "top": "esposende_fsp",
  "files": [
    "build/eco/rtl/fsp_clock_gate.v",
    "build/eco/rtl/fsp_reset_sync.v",
    "build/eco/rtl/fsp_sram_1p_256x32.v",
    "build/eco/rtl/fsp_sram_1p_256x64.v",
    "build/eco/rtl/fsp_sram_2p_256x32.v",
    "build/eco/rtl/fsp_sync.v",
    "build/eco/rtl/fsp_apb_regs.v",
    "build/eco/rtl/fsp_axi_master.v",
    "build/eco/rtl/fsp_blend.v",
    "build/eco/rtl/fsp_decimator.v",
    "build/eco/rtl/fsp_dispatcher.v",
    "build/eco/rtl/fsp_engine.v",
    "build/eco/rtl/fsp_engine_credit.v",
    "build/eco/rtl/fsp_engine_ctrl.v",
    "build/eco/rtl/fsp_engine_write_address.v",
    "build/eco/rtl/fsp_fifo.v",
    "build/eco/rtl/fsp_frame_writer.v",
    "build/eco/rtl/fsp_histogram.v",
    "build/eco/rtl/fsp_pixel_in.v",
    "build/eco/rtl/fsp_read_fanout.v",
    "build/eco/rtl/fsp_read_requester.v",
    "build/eco/rtl/fsp_sad_array.v",
    "build/eco/rtl/fsp_sad_lane.v",
    "build/eco/rtl/fsp_sad_minimum.v",
    "build/eco/rtl/fsp_sad_sequencer.v",
    "build/eco/rtl/fsp_statistics.v",
    "build/eco/rtl/fsp_status.v",
    "build/eco/rtl/fsp_write_back.v",
    "build/eco/rtl/esposende_fsp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esposende_fsp_tb",
    "files": [
      "tb/fsp_tb_case.sv",
      "tb/fsp_tb_memory.sv",
      "tb/fsp_tb_axi_checker.sv",
      "tb/fsp_tb_pixel_source.sv",
      "tb/esposende_fsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=motion",
      "+test=lanes",
      "+test=tie",
      "+test=surge",
      "+test=axi_stress",
      "+test=reconfig",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=pixel_errors",
      "+test=restart_window"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fsp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fsp_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/esposende_fsp.tcl",
    "sdc": [
      "constraints/esposende_fsp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
