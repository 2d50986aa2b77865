{
  "top": "prc_top",
  "files": [
    "rtl/prc_pkg.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sincos_rom.sv",
    "rtl/common/sram_1p256x64.sv",
    "rtl/common/sram_2p512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/accumulator.sv",
    "rtl/lane/booth_multiplier.sv",
    "rtl/lane/csa_tree.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/output_capture.sv",
    "rtl/lane/prc_lane.sv",
    "rtl/lane/rotator.sv",
    "rtl/lane/tap_bank.sv",
    "rtl/lane/tap_sum.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/gather.sv",
    "rtl/top/input_capture.sv",
    "rtl/top/input_regs.sv",
    "rtl/top/phase_loop.sv",
    "rtl/top/prc_control.sv",
    "rtl/top/prc_top.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/serializer.sv",
    "rtl/top/update_engine.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "defines": [
    "PRC_GRADE_200"
  ],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prc_tb",
    "files": [
      "model/prc_model_pkg.sv",
      "tb/prc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_dsp",
      "+test=reset_ring",
      "+test=swap",
      "+test=capture",
      "+test=phase",
      "+test=ring",
      "+test=divider",
      "+test=saturate",
      "+test=arm_sweep",
      "+test=lock_lost",
      "+test=gaps"
    ],
    "defines": [
      "PRC_GRADE_200"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "prc_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/prc_top.cfg.tcl",
    "sdc": [
      "constraints/prc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dsp_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
