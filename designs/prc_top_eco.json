{
  "top": "prc_top",
  "files": [
    "build/eco/src/rtl/prc_pkg.sv",
    "build/eco/src/rtl/common/clock_buffer.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/clock_mux.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sincos_rom.sv",
    "build/eco/src/rtl/common/sram_1p256x64.sv",
    "build/eco/src/rtl/common/sram_2p512x32.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/lane/accumulator.sv",
    "build/eco/src/rtl/lane/booth_multiplier.sv",
    "build/eco/src/rtl/lane/csa_tree.sv",
    "build/eco/src/rtl/lane/lane_input.sv",
    "build/eco/src/rtl/lane/output_capture.sv",
    "build/eco/src/rtl/lane/prc_lane.sv",
    "build/eco/src/rtl/lane/rotator.sv",
    "build/eco/src/rtl/lane/tap_bank.sv",
    "build/eco/src/rtl/lane/tap_sum.sv",
    "build/eco/src/rtl/top/broadcast.sv",
    "build/eco/src/rtl/top/clock_reset.sv",
    "build/eco/src/rtl/top/gather.sv",
    "build/eco/src/rtl/top/input_capture.sv",
    "build/eco/src/rtl/top/input_regs.sv",
    "build/eco/src/rtl/top/phase_loop.sv",
    "build/eco/src/rtl/top/prc_control.sv",
    "build/eco/src/rtl/top/prc_top.sv",
    "build/eco/src/rtl/top/reg_file.sv",
    "build/eco/src/rtl/top/ring_node.sv",
    "build/eco/src/rtl/top/serializer.sv",
    "build/eco/src/rtl/top/update_engine.sv"
  ],
  "inc": [
    "build/eco/src/rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 5.882,
      "target_ns": 5.882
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
      "build/eco/src/model/prc_model_pkg.sv",
      "build/eco/src/tb/prc_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/prc_model_pkg.sv",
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
