{
  "top": "dms_top",
  "files": [
    "rtl/dms_reset_sync.sv",
    "rtl/dms_clock_gate.sv",
    "rtl/dms_sram_2p.sv",
    "rtl/dms_stream_in.sv",
    "rtl/dms_config.sv",
    "rtl/dms_row_timing.sv",
    "rtl/dms_mbist_pair.sv",
    "rtl/dms_line_buffer.sv",
    "rtl/dms_gain_multiplier.sv",
    "rtl/dms_blend_multiplier.sv",
    "rtl/dms_fusion_lane.sv",
    "rtl/dms_window.sv",
    "rtl/dms_direction.sv",
    "rtl/dms_interpolate.sv",
    "rtl/dms_stream_out.sv",
    "rtl/dms_mbist.sv",
    "rtl/dms_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 9.62, "target_ns": 9.62}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "dms_tb",
    "files": ["tb/sram_2p_model_pkg.sv", "tb/dms_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fullload,blend",
      "+test=dark",
      "+test=lanes",
      "+test=config,header",
      "+test=borders",
      "+test=malformed",
      "+test=resets",
      "+test=rowtiming",
      "+test=random",
      "+test=clip",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dms_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/dms_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
