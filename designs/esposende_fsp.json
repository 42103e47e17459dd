{
  "top": "esposende_fsp",
  "files": [
    "rtl/fsp_clock_gate.v",
    "rtl/fsp_reset_sync.v",
    "rtl/fsp_sram_1p_256x32.v",
    "rtl/fsp_sram_1p_256x64.v",
    "rtl/fsp_sram_2p_256x32.v",
    "rtl/fsp_sync.v",
    "rtl/fsp_apb_regs.v",
    "rtl/fsp_axi_master.v",
    "rtl/fsp_blend.v",
    "rtl/fsp_decimator.v",
    "rtl/fsp_dispatcher.v",
    "rtl/fsp_engine.v",
    "rtl/fsp_engine_credit.v",
    "rtl/fsp_engine_ctrl.v",
    "rtl/fsp_engine_write_address.v",
    "rtl/fsp_fifo.v",
    "rtl/fsp_frame_writer.v",
    "rtl/fsp_histogram.v",
    "rtl/fsp_pixel_in.v",
    "rtl/fsp_read_fanout.v",
    "rtl/fsp_read_requester.v",
    "rtl/fsp_sad_array.v",
    "rtl/fsp_sad_lane.v",
    "rtl/fsp_sad_minimum.v",
    "rtl/fsp_sad_sequencer.v",
    "rtl/fsp_statistics.v",
    "rtl/fsp_status.v",
    "rtl/fsp_write_back.v",
    "rtl/esposende_fsp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.555,
      "target_ns": 5.555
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
