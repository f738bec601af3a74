# Top hold ECO at the fast corner

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/eco.tcl
source flow/top/settings.tcl
source flow/top/parasitics.tcl

# Time the fast corner alone. With both corners loaded, a divided clock takes the slow corner's
# latency up to its divider at the fast one too, which hid a hold miss from the half clock into a
# coefficient memory from every earlier repair.
set timing_corners {fast}
set clock_tree_built 1
load_design final
read_corner_spef $results_dir/final.spef $timing_corners
read_constraints
report_clock_slack 12_hold_before min

# Pad the paths short of the target, and route again the nets at every new or moved cell
set before_slack [worst_slack -min]
set mended [expr {$before_slack < $eco_hold_target}]
if {$mended} {
  set before [placement_snapshot]
  remove_fill_cells $fill_cells
  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_target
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
  puts [format "flow: hold %.3f ns at the fast corner on the extracted layout, nothing to mend" $before_slack]
}
save_design 12_hold
write_verilog $results_dir/12_hold.v

# Keep the ECO only if the extracted layout gained by it
set spef $results_dir/12_hold.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_corner_spef $spef $timing_corners
read_constraints
report_clock_slack 12_hold min
if {$mended && [worst_slack -min] < $before_slack} {
  puts [format "flow: WARNING hold %.3f ns after the ECO, %.3f before it; the final layout stays as it was" \
    [worst_slack -min] $before_slack]
} else {
  foreach {from to} {12_hold.def final.def 12_hold.odb final.odb 12_hold.v final.v 12_hold.spef final.spef} {
    file copy -force $results_dir/$from $results_dir/$to
  }
  puts [format "flow: hold %.3f ns at the fast corner, wrote $results_dir/final.def and final.v" [worst_slack -min]]
}
