# Top hold ECO on the extracted layout

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/eco.tcl
source flow/top/reset.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl

# Time both corners, so that the pads keep within the slow corner's setup and slew. A session of the
# fast corner alone mended hold there but took the 4-tap top's setup from +0.507 to +0.087 ns at
# sign-off and left five SRAM data pins over their slew limit.
set timing_corners {slow fast}
set clock_tree_built 1
set marker [open $results_dir/12_eco.final r]
set source [string trim [read $marker]]
close $marker
load_design $source
read_corner_spef $results_dir/$source.spef $timing_corners
read_constraints
report_clock_slack 12_hold_before
report_clock_slack 12_hold_before min

# Pad the paths short of the target, and route again the nets at every new or moved cell
set before_slack [worst_slack -min]
set setup_before [worst_slack -max]
set mended [expr {$before_slack < $eco_hold_target}]
if {$mended} {
  set before [placement_snapshot]
  remove_fill_cells $fill_cells
  global_route -start_incremental

  # Put a delay cell before each endpoint pin short of the target, beside the pin, which leaves
  # every other path as it was. The repair padded 196 cells for one endpoint of -0.012 ns and took
  # 0.28 ns from the worst setup path.
  set pad_cell sg13g2_dlygate4sd1_1
  foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_target -group_path_count 100 \
      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell [get_lib_cells */$pad_cell] -load_pins $pin \
      -location [list [microns $x] [microns $y]] -buffer_name hold_pad -net_name hold_pad_net
    puts [format "flow: %s before %s, hold %.3f ns" $pad_cell [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
  }
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  place_changed_cells $changed
  puts "flow: [llength $changed] cells added or resized, [unroute_changed $before] nets routed again"
  global_route -end_incremental -congestion_report_file [report_file 12_hold congestion]

  # Route in detail, and fill again
  detailed_route -output_drc [report_file 12_hold drc] -droute_end_iter $route_iterations
  check_antennas -report_file [report_file 12_hold antennas]
  filler_placement $fill_cells
  global_connect
  check_placement -report_file_name [report_file 12_hold placement]
} else {
  puts [format "flow: hold %.3f ns on the extracted layout, nothing to mend" $before_slack]
}
save_design 12_hold
write_verilog $results_dir/12_hold.v

# Keep the ECO only if the extracted layout gained hold by it and meets setup, or loses none where
# it did not
set spef $results_dir/12_hold.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_corner_spef $spef $timing_corners
read_constraints
report_clock_slack 12_hold
report_clock_slack 12_hold min
report_divider_reset 12_hold
if {$mended && ([worst_slack -min] < $before_slack || [worst_slack -max] < min(0.0, $setup_before))} {
  puts [format "flow: WARNING hold %.3f ns and setup %.3f ns after the ECO, hold %.3f before it; the final layout stays as it was" \
    [worst_slack -min] [worst_slack -max] $before_slack]
} else {
  foreach {from to} {12_hold.def final.def 12_hold.odb final.odb 12_hold.v final.v 12_hold.spef final.spef} {
    file copy -force $results_dir/$from $results_dir/$to
  }
  puts [format "flow: setup %.3f ns, hold %.3f ns, wrote $results_dir/final.def and final.v" [worst_slack -max] [worst_slack -min]]
}
