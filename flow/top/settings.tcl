# Top layout settings

# Design and inputs
set design fca_top
set results_dir [flow_env FLOW_RESULTS build/top]
set netlist [flow_env FLOW_NETLIST build/synth/fca_top/synth.v]
set sdc_file [flow_env FLOW_SDC constraints/fca_top.sdc]
set partition_lef [flow_env FLOW_PARTITION_LEF build/partition/fca_partition.lef]

# The LEFs that sign-off reads, the platform's where it has them, the partition's abstract, and
# Liberty at the slow corner. The platform's technology LEF differs from the kit's in via rules and
# the TopMetal1 pitch.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir [flow_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set partition_master fca_partition
set frame_master RM_IHPSG13_2P_256x32_c2_bm_bist
set filter_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $frame_master $filter_master]
set macro_lefs {}
set liberty_files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  if {[file exists $platform_dir/lef/$master.lef]} {
    lappend macro_lefs $platform_dir/lef/$master.lef
  } else {
    lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  }
  lappend liberty_files $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set liberty_by_corner [dict create slow $liberty_files]
lappend macro_lefs $partition_lef
set rc_file $platform_dir/setRC.tcl
set clock_gate_master sg13g2_slgcp_1

# Routing layers
set signal_layers Metal2-TopMetal1
set layer_adjustment 0.3

# 1_floorplan: partitions 2x2 on the west half, 40 um strips, 30 um channels. Strips and
# channels are whole tracks (0.48 um across, 0.42 um up), so the partitions' pins stay on the
# top's tracks, which keeps the channels just under 30 um.
set die_width 3660.0
set edge_strip 40.32
set channel_x 29.76
set channel_y 29.82
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin_x 4.80
set core_margin_y 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42

# 2_macros: bands H (half) and F (fast) in the east half
set partition_halo 2.0
set macro_halo 10.0
set macro_gap 30.0
set east_margin 60.0
set cell_growth 1.15
set place_density 0.60
set band_h_share 0.5
set bridge_strip 120.0
set row_min_width 60.0
set coefficient_pattern *u_coef*
set state_pattern *g_state*

# 3_pins: ingress west beside each partition's pins, output and clock east, register and scan south
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 2.52
set ingress_pins {in_valid in_ready in_sample in_channel in_phase}
set east_pins {clk out_* frame_sync}
set south_pins {clk_reg rst_n rst_reg_n reg_* scan_*}

# 4_pdn: Metal1 rails, TopMetal1 straps outside the partitions, TopMetal2 over the die
set rail_width 0.44
set topmetal1_strap_width 4.0
set topmetal1_strap_pitch 50.0
set topmetal1_strap_offset 20.0
set topmetal2_strap_width 6.0
set topmetal2_strap_pitch 60.0
set topmetal2_strap_offset 15.0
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

# Chains by clock root, on fixed scan port pairs. The register clock's chain takes [15], which the
# constraints time on clk_reg. Pairs [7:0] carry the partitions' chains.
set scan_chain_ports {
  clk {8 9 10}
  u_divider.u_half_gate.u_cell/GCLK {11 12 13 14}
  clk_reg {15}
}

# 6_global_place and 8_place, at the density that sized the bands
set port_buffer sg13g2_buf_4
set clock_edge_cells {u_divider.* u_sync_control.sync_sample*}
set clock_edge_width 150.0
set clock_edge_height 240.0
