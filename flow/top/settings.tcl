# Top layout settings

# Design and inputs
set design fca_top
set results_dir [flow_env FLOW_RESULTS build/top]
set netlist [flow_env FLOW_NETLIST build/synth/fca_top/synth.v]
set sdc_file [flow_env FLOW_SDC constraints/fca_top.sdc]
set partition_lef [flow_env FLOW_PARTITION_LEF build/partition/fca_partition.lef]

# The LEFs that sign-off reads, the platform's where it has them, and the partition's abstract.
# The platform's technology LEF differs from the kit's in via rules and the TopMetal1 pitch.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir [flow_env FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set partition_master fca_partition
set frame_master RM_IHPSG13_2P_256x32_c2_bm_bist
set filter_master RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_masters [list $frame_master $filter_master]
set macro_lefs {}
foreach master $macro_masters {
  if {[file exists $platform_dir/lef/$master.lef]} {
    lappend macro_lefs $platform_dir/lef/$master.lef
  } else {
    lappend macro_lefs $kit_dir/sg13g2_sram/lef/$master.lef
  }
}

# Liberty by corner, with the partition's timing view of each. The SRAMs' fast views are at -55 C.
set partition_views [file dirname $partition_lef]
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
  lappend files $partition_views/${partition_master}_$corner.lib
  dict set liberty_by_corner $corner $files
}
set liberty_files [dict get $liberty_by_corner slow]
lappend macro_lefs $partition_lef
set rc_file $platform_dir/setRC.tcl
set clock_gate_master sg13g2_slgcp_1
set macro_clock_pins {A_CLK B_CLK}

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

# 2_macros: bands H (half) and F (fast) in the east half. The 100 um gap between the SRAMs and
# the 120 um column beside the partitions carry the wires between the bands and from the
# partitions' east pins; at 30 and 60 um global routing overflowed there. The bands are sized
# for a density of 0.5, at which the halfband's paths kept their slack on the routes.
# Cells keep 20 um from an SRAM's pin face, twice the halo, because the pins of its control block
# crowd the middle of that edge and their wires need room to spread (mk/flow.mk). Without it, a
# clock leaf of the 4-tap top took the second state memory's clock pin and halfband registers
# beyond the memory, and their clock slew at the typical corner reached 0.25 ns.
set partition_halo 2.0
set macro_halo 10.0
set macro_gap 100.0
set pin_face_halo [flow_env FLOW_PIN_FACE_HALO 0.0]
set east_margin 120.0
# Global placement holds the halfband's adder trees in a strip above the second state memory, sized
# for their cells at halfband_density (6_global_place). Other places failed: band F under the
# memories (the filter's wires then overflowed global routing, at 4 taps up to 395%), the whole
# column above (the coefficient memory's read logic lost its pins), a square at the east end (the
# ECO rerouted 249 nets), and the strip with the output stage in it (the ECO missed setup by
# 0.34 ns). Placed freely, the 4-tap top's adder trees crossed that memory, and its repair rounds on
# the global routes swung from +0.092 to -0.311 ns.
set halfband_cells [expr {[flow_env FLOW_HALFBAND_REGION 0] ? \
  {u_feeder.u_halfband.pair* u_feeder.u_halfband.partial* u_feeder.u_halfband.even*} : {}}]
set halfband_memory {u_feeder.u_filter.g_state\[1\].u_sram.u_macro}
set halfband_density 0.5
set cell_growth 1.15
set place_density 0.50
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
set pin_plan [flow_env FLOW_PIN_PLAN ""]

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

# 8_place: the divider's reset pins take a branch of their own from the fast reset synchronizer's
# bypass mux, with a repeater every 400 um, which the repairs leave as it is
set divider_cells u_divider.*
set reset_sync_stage u_reset_control.*stage2*
set reset_branch_cell sg13g2_buf_8
set reset_branch_spacing 400.0

# 9_cts: the fanout limit binds the tree too. Leaves of seven registers keep a place free for an
# SRAM clock pin beside them.
set clock_fanout 8
set clock_cluster_size 7

# The quarter clock reaches the partitions over a trunk of its own, 900 um between repeaters, and
# their registers are clocked 0.3 ns after the top's, which hold padding on the links into them
# makes up
set quarter_gate_name u_divider.u_quarter_gate.u_cell
set trunk_cell sg13g2_buf_16
set trunk_spacing 900.0
set trunk_leaf_offset 10.0
set partition_lag 0.3
set clock_delay_cell sg13g2_buf_4
set clock_tolerance 0.06

# Repair aims at 0.5 ns of setup, since the halfband's paths read up to 1.2 ns worse on global
# routes than on the placement's estimate. Hold is repaired with margin because the SRAMs' inputs
# need about 1 ns of hold.
set setup_margin 0.5
set hold_margin 0.1

# 10_route: global route room by layer, as IHP's crowded Metal2 needs. TopMetal1 keeps all its
# tracks, being the only way over the SRAMs from band F to band H. A diode stands beside each
# partition pin. Repair on the global routes goes round until 0.3 ns of setup stands, which the
# halfband lost again to detailed routing and extraction. Decap of 20 pF stands where the grid
# sags, the cells taken at about 28 and 14 fF by their gate area. Detailed routing waits for setup
# within 0.1 ns. Each logic gate keeps its load within 0.5 ns of its drive resistance on
# the global routes (0.4 ns with the repair's margin), which buffers the long nets that weak gates
# drive round the state memories (mk/flow.mk).
set gate_load_time [flow_env FLOW_GATE_LOAD_TIME 0.0]
set route_layer_adjustments {Metal2 0.4 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set antenna_diode sg13g2_antennanp
set diode_offset 4.0
set antenna_margin 30
set decap_cells {sg13g2_decap_8 0.028 sg13g2_decap_4 0.014}
set decap_target 20.0
set route_slack_limit 0.1
set route_setup_margin 0.5
# Repair rounds on the global routes stop once setup holds 0.2 ns. Each round's new routes undo part
# of the last: on the 6-tap top a third round took setup from +0.246 to +0.087 ns, and the routed
# layout then read -0.059 ns.
set route_setup_kept 0.2
set route_repair_rounds 3
# Log the worst setup into the halfband's sums after each repair round
set route_watch {u_feeder.u_halfband.partial_*/D}
set route_iterations 64

# 11_finish: fillers alone, no decap
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $platform_dir/rcx_patterns.rules

# 12_eco: where setup holds less than 0.05 ns on the extracted layout, give a larger drive to
# cells with edges slower than 0.15 ns on the late paths, in up to four rounds a pass and three
# routed passes
set eco_setup_target 0.05
set eco_slew 0.15
set eco_rounds 4
set eco_passes 3

# 12_hold: pad every path with less than 0.03 ns of hold at the fast corner, timed alone
set eco_hold_target 0.03

# Slew limits of the repairs
# A weak gate beside a state memory drove 105 fF across band F with a 1.38 ns edge and missed
# setup by 0.116 ns at sign-off, under the library's 2.5 ns limit, so data edges are held to
# 0.6 ns. A state memory's data input then read 0.603 ns at sign-off against its own slow limit of
# 0.595 ns, and its typical limit is 0.476 ns. The repairs keep 20% of every limit in hand, which
# holds memory inputs to 0.476 ns at the slow corner, and the level's limit is 0.75 ns, which
# leaves other data edges at 0.6 ns as before. A state memory's output then drove 92.7 fF at
# sign-off against its 64 fF limit, so the repairs keep 20% of each load limit in hand as well.
set data_max_transition 0.75
set repair_slew_margin 20
set repair_cap_margin 20

# Memory input slew limit of the repairs
# A state memory's data input read 0.603 ns at sign-off against its slow limit of 0.595 ns, and its
# typical limit of 0.476 ns is the tighter one. Repairs keep memory inputs to 0.45 ns at the slow
# corner.
set memory_max_transition 0.45
