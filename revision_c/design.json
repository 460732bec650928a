{
  "top": "hilsa_zb",
  "files": [
    "build/c/src/rtl/hilsa_sync.sv",
    "build/c/src/rtl/hilsa_reset_sync.sv",
    "build/c/src/rtl/hilsa_clock_gate.sv",
    "build/c/src/rtl/hilsa_sram_2p_512x32.sv",
    "build/c/src/rtl/hilsa_sram_1p_512x32.sv",
    "build/c/src/rtl/hilsa_sram_2p_256x32.sv",
    "build/c/src/rtl/hilsa_bist_collar.sv",
    "build/c/src/rtl/hilsa_line_buffer.sv",
    "build/c/src/rtl/hilsa_bist.sv",
    "build/c/src/rtl/hilsa_ahb_regs.sv",
    "build/c/src/rtl/hilsa_counters.sv",
    "build/c/src/rtl/hilsa_cdc.sv",
    "build/c/src/rtl/hilsa_span_queue.sv",
    "build/c/src/rtl/hilsa_setup.sv",
    "build/c/src/rtl/hilsa_block_gen.sv",
    "build/c/src/rtl/hilsa_coarse_test.sv",
    "build/c/src/rtl/hilsa_fine_lane.sv",
    "build/c/src/rtl/hilsa_fine_walk.sv",
    "build/c/src/rtl/hilsa_readout.sv",
    "build/c/src/rtl/hilsa_line_ctrl.sv",
    "build/c/src/rtl/hilsa_zb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hilsa_zb_tb",
    "files": [
      "build/c/src/tb/hilsa_tb_pkg.sv",
      "build/c/src/tb/hilsa_tb_line_model.sv",
      "build/c/src/tb/hilsa_tb_scoreboard.sv",
      "build/c/src/tb/hilsa_tb_span_source.sv",
      "build/c/src/tb/hilsa_tb_video_sink.sv",
      "build/c/src/tb/hilsa_tb_ahb_master.sv",
      "build/c/src/tb/hilsa_zb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/cases",
      "eco/blank/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial +then=blank",
      "+test=idle +then=blank_timing",
      "+test=random +seed=1 +then=receiver_stall",
      "+test=hazard +then=bist_span_port",
      "+test=edges +then=blank_reset",
      "+test=backtofront",
      "+test=ahb +then=blank_fields",
      "+test=bist +then=bist_cut_off,bist_after_reset",
      "+test=reset_core +then=snapshot_hold",
      "+test=reset_ahb +then=config_hold",
      "+test=reset_both +then=blank_counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hilsa_ref.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hilsa_zb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
