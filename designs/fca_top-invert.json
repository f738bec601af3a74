{
  "top": "fca_top",
  "files": [
    "build/eco/invert/rtl/fca_top.sv",
    "build/eco/invert/rtl/fca_top_cfg_master.sv",
    "build/eco/invert/rtl/fca_top_divider.sv",
    "build/eco/invert/rtl/fca_top_feeder.sv",
    "build/eco/invert/rtl/fca_top_filter.sv",
    "build/eco/invert/rtl/fca_top_filter_coef.sv",
    "build/eco/invert/rtl/fca_top_frame_assembler.sv",
    "build/eco/invert/rtl/fca_top_frame_reader.sv",
    "build/eco/invert/rtl/fca_top_halfband.sv",
    "build/eco/invert/rtl/fca_top_halfband_coef.sv",
    "build/eco/invert/rtl/fca_top_ifft.sv",
    "build/eco/invert/rtl/fca_top_ifft_stage.sv",
    "build/eco/invert/rtl/fca_top_output.sv",
    "build/eco/invert/rtl/fca_top_reg_bridge.sv",
    "build/eco/invert/rtl/fca_top_regs.sv",
    "build/eco/invert/rtl/fca_top_reset_control.sv",
    "build/eco/invert/rtl/fca_top_sync_control.sv",
    "build/eco/invert/rtl/fca_top_twiddle.sv",
    "build/eco/invert/rtl/fca_top_twiddle_rom.sv",
    "build/eco/invert/rtl/fca_clock_gate.sv",
    "build/eco/invert/rtl/fca_reset_sync.sv",
    "build/eco/invert/rtl/fca_sync.sv",
    "build/eco/invert/rtl/fca_sram_2p256x32.sv",
    "build/eco/invert/rtl/fca_partition.sv",
    "build/eco/invert/rtl/fca_part_config.sv",
    "build/eco/invert/rtl/fca_part_farrow.sv",
    "build/eco/invert/rtl/fca_part_fill.sv",
    "build/eco/invert/rtl/fca_part_ingress.sv",
    "build/eco/invert/rtl/fca_part_loop.sv",
    "build/eco/invert/rtl/fca_part_output.sv",
    "build/eco/invert/rtl/fca_part_regfile.sv",
    "build/eco/invert/rtl/fca_part_slot.sv",
    "build/eco/invert/rtl/fca_part_state.sv",
    "build/eco/invert/rtl/fca_sram_1p64x64.sv",
    "build/eco/invert/rtl/fca_sram_2p1024x32.sv",
    "build/eco/invert/rtl/fca_sram_1p64x64_mask.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fca_tb",
    "files": [
      "build/eco/invert/tb/fca_tb_divider.sv",
      "build/eco/invert/tb/fca_tb_monitor.sv",
      "build/eco/invert/tb/fca_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/invert/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/invert/tests/cases/taps6/",
      "+test=channels +cases=build/eco/invert/tests/cases/taps6/",
      "+test=overflow +cases=build/eco/invert/tests/cases/taps6/",
      "+test=limits +cases=build/eco/invert/tests/cases/taps6/",
      "+test=bins +cases=build/eco/invert/tests/cases/taps6/",
      "+test=resync +cases=build/eco/invert/tests/cases/taps6/",
      "+test=phase +cases=build/eco/invert/tests/cases/taps6/",
      "+test=reset_fast +cases=build/eco/invert/tests/cases/taps6/",
      "+test=reset_reg +cases=build/eco/invert/tests/cases/taps6/",
      "+test=resets_both +cases=build/eco/invert/tests/cases/taps6/",
      "+test=regs +cases=build/eco/invert/tests/cases/taps6/",
      "+test=scan_mode +period_ns=40 +cases=build/eco/invert/tests/cases/taps6/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/invert/model/feeder_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "fca_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/fca_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FCA_TAPS=6"
  ]
}
