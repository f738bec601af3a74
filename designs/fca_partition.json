{
  "top": "fca_partition",
  "files": [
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
    "rtl/fca_sram_2p1024x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 29.628,
      "target_ns": 29.628
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fca_tb",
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
      "rtl/fca_sram_1p64x64_mask.sv",
      "tb/fca_tb_divider.sv",
      "tb/fca_tb_monitor.sv",
      "tb/fca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_partition1",
    "plusargs": [
      "+test=workload +period_ns=7.407",
      "+test=channels +period_ns=7.407",
      "+test=overflow +period_ns=7.407",
      "+test=limits +period_ns=7.407",
      "+test=bins +period_ns=7.407",
      "+test=resync +period_ns=7.407",
      "+test=phase +period_ns=7.407",
      "+test=reset_fast +period_ns=7.407",
      "+test=reset_reg +period_ns=7.407",
      "+test=resets_both +period_ns=7.407",
      "+test=regs +period_ns=7.407",
      "+test=scan_mode +period_ns=40"
    ]
  },
  "spec": "doc/partition.rst",
  "model": "model/partition_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/partition/settings.tcl",
    "sdc": [
      "constraints/fca_partition.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
