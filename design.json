{
  "top": "chickadee",
  "files": [
    "rtl/cfp_pkg.sv",
    "rtl/cfp_sync.sv",
    "rtl/cfp_reset_sync.sv",
    "rtl/cfp_clock_gate.sv",
    "rtl/cfp_sram_512x64.sv",
    "rtl/cfp_sram_256x48.sv",
    "rtl/cfp_prefix_add.sv",
    "rtl/cfp_narrow.sv",
    "rtl/cfp_divider.sv",
    "rtl/cfp_bm_pipe.sv",
    "rtl/cfp_regs.sv",
    "rtl/cfp_ens_buf.sv",
    "rtl/cfp_booth_part.sv",
    "rtl/cfp_mac_lane.sv",
    "rtl/cfp_seq.sv",
    "rtl/cfp_cov.sv",
    "rtl/cfp_eigen.sv",
    "rtl/cfp_cordic.sv",
    "rtl/cfp_result_fifo.sv",
    "rtl/cfp_proj.sv",
    "rtl/cfp_est.sv",
    "rtl/chickadee.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chickadee_tb",
    "files": [
      "tb/chickadee_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=rank0",
      "+test=rank1",
      "+test=rank2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=34",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=rank_move",
      "+test=regs",
      "+test=rank_status"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/cfp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "line_time_at_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kasai and Namekawa, Real-Time Two-Dimensional Blood Flow Imaging Using Ultrasound Doppler (1987), section 2",
      "Bonciani, Development and Implementation of Innovative Algorithms for High Frame Rate Ultrasound (2026), chapter 5"
    ]
  }
}
