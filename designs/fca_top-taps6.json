{
  "top": "fca_top",
  "files": [
    "rtl/fca_top.sv",
    "rtl/fca_top_cfg_master.sv",
    "rtl/fca_top_divider.sv",
    "rtl/fca_top_feeder.sv",
    "rtl/fca_top_filter.sv",
    "rtl/fca_top_filter_coef.sv",
    "rtl/fca_top_frame_assembler.sv",
    "rtl/fca_top_frame_reader.sv",
    "rtl/fca_top_halfband.sv",
    "rtl/fca_top_halfband_coef.sv",
    "rtl/fca_top_ifft.sv",
    "rtl/fca_top_ifft_stage.sv",
    "rtl/fca_top_output.sv",
    "rtl/fca_top_reg_bridge.sv",
    "rtl/fca_top_regs.sv",
    "rtl/fca_top_reset_control.sv",
    "rtl/fca_top_sync_control.sv",
    "rtl/fca_top_twiddle.sv",
    "rtl/fca_top_twiddle_rom.sv",
    "rtl/fca_clock_gate.sv",
    "rtl/fca_reset_sync.sv",
    "rtl/fca_sync.sv",
    "rtl/fca_sram_2p256x32.sv",
    "rtl/fca_partition.sv",
    "rtl/fca_part_config.sv",
    "rtl/fca_part_farrow.sv",
    "rtl/fca_part_fill.sv",
    "rtl/fca_part_ingress.sv",
    "rtl/fca_part_loop.sv",
    "rtl/fca_part_output.sv",
    "rtl/fca_part_regfile.sv",
    "rtl/fca_part_slot.sv",
    "rtl/fca_part_state.sv",
    "rtl/fca_sram_1p64x64.sv",
    "rtl/fca_sram_2p1024x32.sv",
    "rtl/fca_sram_1p64x64_mask.sv"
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
      "tb/fca_tb_divider.sv",
      "tb/fca_tb_monitor.sv",
      "tb/fca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=channels",
      "+test=overflow",
      "+test=limits",
      "+test=bins",
      "+test=resync",
      "+test=phase",
      "+test=reset_fast",
      "+test=reset_reg",
      "+test=resets_both",
      "+test=regs",
      "+test=scan_mode +period_ns=40"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/feeder_model.py",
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
