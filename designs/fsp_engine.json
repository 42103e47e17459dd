{
  "top": "fsp_engine",
  "files": [
    "rtl/fsp_sram_1p_256x32.v",
    "rtl/fsp_sram_1p_256x64.v",
    "rtl/fsp_clock_gate.v",
    "rtl/fsp_engine_credit.v",
    "rtl/fsp_engine_ctrl.v",
    "rtl/fsp_engine_write_address.v",
    "rtl/fsp_read_requester.v",
    "rtl/fsp_sad_sequencer.v",
    "rtl/fsp_sad_lane.v",
    "rtl/fsp_sad_array.v",
    "rtl/fsp_sad_minimum.v",
    "rtl/fsp_blend.v",
    "rtl/fsp_write_back.v",
    "rtl/fsp_engine.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 5.555, "target_ns": 5.555}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fsp_engine_tb",
    "files": ["tb/fsp_engine_tb_reference.sv", "tb/fsp_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=interior",
      "+test=edges",
      "+test=geometry",
      "+test=odd_warp",
      "+test=ties",
      "+test=first_frame",
      "+test=backpressure",
      "+test=stalls",
      "+test=full_scale",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fsp_engine.tcl", "sdc": ["constraints/fsp_engine_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
