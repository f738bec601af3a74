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
    "top": "fca_part_tb",
    "files": [
      "tb/fca_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/partition/cases"
    ],
    "plusargs": [
      "+test=traffic",
      "+test=flags",
      "+test=loop",
      "+test=config",
      "+test=fields",
      "+test=resync",
      "+test=reset",
      "+test=integrator"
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
