# Partition layout settings

# Design and inputs
set design fca_partition
set results_dir [flow_env FLOW_RESULTS build/partition]
set netlist [flow_env FLOW_NETLIST build/synth/fca_partition/synth.v]
set sdc_file [flow_env FLOW_SDC constraints/fca_partition.sdc]

# The LEFs that sign-off reads, the platform's where it has them. Its technology LEF differs from
# the kit's in via rules and the TopMetal1 pitch.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir [flow_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set elastic_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $elastic_master $state_master]
set macro_lefs {}
foreach master $macro_masters {
  if {[file exists $platform_dir/lef/$master.lef]} {
    lappend macro_lefs $platform_dir/lef/$master.lef
  } else {
    lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  }
}

# Liberty by corner. Placement times the slow corner alone; the SRAMs' fast views are at -55 C.
set liberty_by_corner [dict create]
foreach {corner cell_corner sram_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach master $macro_masters {
    lappend files $kit_dir/sg13g2_sram/lib/${master}_$sram_corner.lib
  }
  dict set liberty_by_corner $corner $files
}
set liberty_files [dict get $liberty_by_corner slow]
set rc_file $platform_dir/setRC.tcl
set clock_gate_master sg13g2_slgcp_1
set macro_clock_pins {A_CLK B_CLK}

# Routing layers
set signal_layers Metal2-Metal5
set layer_adjustment 0.3

# 1_floorplan: die of about 880 x 1310 um, core in whole sites and rows. Rows start on
# multiples of their height from the die's corner, hence the 3.78 um margin.
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78
set core_sites 1813
set core_rows 345
set track_pitch_x 0.48
set track_pitch_y 0.42

# 2_macros: elastic buffer above band B (the southern third), state memories across band A
set band_b_height 433.44
set macro_halo 10.0
set macro_gap 20.0

# 3_pins: southern third of the west and east edges. West patterns are tried first, since
# cfg_* also matches cfg_fwd_*.
set pin_layer Metal3
set pin_start 20.16
set pin_pitch 2.52
set west_pins {in_* cascade_in_* cfg_fwd_*}
set east_pins {out_* cfg_* clk rst_n slot_sync scan_*}

# 4_pdn: Metal1 rails, TopMetal1 straps, Metal5 over each SRAM
set rail_width 0.44
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 50.0
set topmetal1_strap_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 3.0
set sram_grid_halo 2.0

# 5_scan_swap and 7_scan_stitch
set scan_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_ports scan_in*
set scan_out_ports scan_out*
set scan_chain_max 1024
set scan_reset_pin RESET_B
set scan_stripe_height 40.0
set sync_first_stage {[./]stage1([$_\[.]|$)}

# Chains by clock root, on fixed scan port pairs
set scan_chain_ports {
  clk {0 1}
}

# 6_global_place and 8_place
set port_buffer sg13g2_buf_4
set place_density 0.60

# 9_cts: the fanout limit binds the tree too. Hold is repaired with margin because the SRAMs'
# inputs need about 1 ns of hold.
set clock_fanout 8
set setup_margin 0.15
set hold_margin 0.1

# Hold delay for slot_sync goes at each register's data pin, and for the cascade inputs, which meet it
# at the output register, on their own branches, both ahead of the general repair. Each cell comes
# with its delay into a register's data pin at the fast corner (ns).
set endpoint_hold_ports slot_sync
set branch_hold_ports cascade_in_*
set hold_pad_cells {sg13g2_dlygate4sd3_1 0.25 sg13g2_dlygate4sd2_1 0.14 sg13g2_dlygate4sd1_1 0.10 sg13g2_buf_1 0.04}
set hold_pad_rounds 6

# The registers behind slot_sync aim past the general margin, since extraction took up to 0.08 ns
# from them
set endpoint_hold_margin 0.15

# The reset port's net is built as a balanced tree. The constraints give the top's fast launch
# clock the partition registers' mean arrival as its latency.
set reset_ports rst_n
set virtual_clock_follows {clk_fast clk_quarter}

# 10_route: global route room by layer, as IHP's crowded Metal2 needs. Decap of 20 pF stands where
# the grid sags, the cells taken at about 28 and 14 fF by their gate area.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set decap_cells {sg13g2_decap_8 0.028 sg13g2_decap_4 0.014}
set decap_target 20.0
set route_iterations 64

# 11_finish: fillers alone, no decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules
