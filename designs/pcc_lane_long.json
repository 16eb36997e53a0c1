{
  "top": "pcc_lane",
  "files": [
    "rtl/pcc_pkg_long.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_sram_2p1024x32.sv",
    "rtl/pcc_sram_1p512x32.sv",
    "rtl/pcc_sine_rom.sv",
    "rtl/pcc_rotator.sv",
    "rtl/pcc_farrow.sv",
    "rtl/pcc_refwin.sv",
    "rtl/pcc_snapshot.sv",
    "rtl/pcc_lms.sv",
    "rtl/pcc_subtract.sv",
    "rtl/pcc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_lane", "period_ns": 8.6805, "target_ns": 8.6805},
    {"port": "clk_ref", "period_ns": 26.041, "target_ns": 26.041}
  ],
  "reset": {"port": "rst_lane_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ref_n", "active": "low", "sync": false}
  ],
  "defines": ["PCC_LONG_WINDOW"],
  "bench": {
    "top": "pcc_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/pcc_regs_pkg.sv",
      "rtl/pcc_sync.sv",
      "rtl/pcc_sram_1p256x32.sv",
      "rtl/pcc_fusion_correlator.sv",
      "rtl/pcc_fusion_power.sv",
      "rtl/pcc_fusion_combiner.sv",
      "rtl/pcc_fusion_loop.sv",
      "rtl/pcc_fusion.sv",
      "rtl/pcc_refin.sv",
      "rtl/pcc_lane_control.sv",
      "rtl/pcc_clock_reset.sv",
      "rtl/pcc_regs_dsp.sv",
      "rtl/pcc_apb_regs.sv",
      "rtl/tridymite_pcc.sv",
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["PCC_LONG_WINDOW"],
    "plusargs": [
      "+test=workload +cases=tests/cases/long",
      "+test=reset_dsp +cases=tests/cases/long",
      "+test=reset_ref +cases=tests/cases/long",
      "+test=reset_apb +cases=tests/cases/long",
      "+test=reset_lane +cases=tests/cases/long",
      "+test=ref_gap +cases=tests/cases/long",
      "+test=window +cases=tests/cases/long",
      "+test=apb +cases=tests/cases/long",
      "+test=stamps +cases=tests/cases/long",
      "+test=latency +cases=tests/cases/long",
      "+test=main_taps +cases=tests/cases/long",
      "+test=snapshot_sat +cases=tests/cases/long"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pcc_lane/setup.tcl",
    "sdc": ["constraints/pcc_lane_func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
