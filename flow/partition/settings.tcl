# Partition layout settings

# Design and inputs
set design fca_partition
set results_dir [flow_env FLOW_RESULTS build/partition]
set netlist [flow_env FLOW_NETLIST build/synth/fca_partition/synth.v]
set sdc_file [flow_env FLOW_SDC constraints/fca_partition.sdc]

# Kit views at the slow corner
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set elastic_master RM_IHPSG13_2P_1024x32_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $elastic_master $state_master]
set macro_lefs {}
set liberty_files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  lappend liberty_files $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set rc_file [flow_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
set clock_gate_master sg13g2_slgcp_1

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
set scan_stripe_height 40.0
set sync_first_stage {[./]stage1([$_\[.]|$)}

# 6_global_place and 8_place
set place_density 0.60
