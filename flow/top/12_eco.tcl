# Top timing ECO on the routed layout

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/eco.tcl
source flow/top/settings.tcl
source flow/top/parasitics.tcl
set timing_corners {slow fast}
set clock_tree_built 1
load_design 11_finish

# Time the extracted layout
read_corner_spef $results_dir/11_finish.spef $timing_corners
read_constraints
report_clock_slack 12_eco_before
report_clock_slack 12_eco_before min

# Give the cells of the last late paths a larger drive, which changes no net. The repair resized
# 550 cells and added 150 buffers here, which detailed routing could not finish around.
set before_slack [worst_slack -max]
set mended [expr {$before_slack < $eco_setup_target}]
if {$mended} {
  set before [placement_snapshot]
  remove_fill_cells $fill_cells
  global_route -start_incremental
  set changed [upsize_late_paths $eco_setup_target $eco_slew $eco_rounds]
  place_changed_cells $changed
  puts "flow: [llength $changed] cells changed, [unroute_changed $before] nets routed again"
  global_route -end_incremental -congestion_report_file [report_file 12_eco congestion]

  # Route in detail, and fill again
  detailed_route -output_drc [report_file 12_eco drc] -droute_end_iter $route_iterations
  check_antennas -report_file [report_file 12_eco antennas]
  filler_placement $fill_cells
  global_connect
  check_placement -report_file_name [report_file 12_eco placement]
} else {
  puts "flow: setup met on the extracted layout, nothing to mend"
}

# Write the layout before extraction, which drops the router's patches
save_design 12_eco
write_verilog $results_dir/12_eco.v

# Keep the ECO only if the extracted layout gained by it
set spef $results_dir/12_eco.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_corner_spef $spef $timing_corners
read_constraints
# A worse ECO leaves the final layout that of 11_finish, whose slack the timing stages and sign-off
# then judge. 12_eco.final names the layout kept, from which 12_hold starts.
set kept [expr {!($mended && [worst_slack -max] < $before_slack)}]
set marker [open $results_dir/12_eco.final w]
puts $marker [expr {$kept ? "12_eco" : "11_finish"}]
close $marker
if {!$kept} {
  puts [format "flow: WARNING setup %.3f ns after the ECO, %.3f before it; the final layout stays that of 11_finish" \
    [worst_slack -max] $before_slack]
} else {
  foreach {from to} {12_eco.def final.def 12_eco.odb final.odb 12_eco.v final.v 12_eco.spef final.spef} {
    file copy -force $results_dir/$from $results_dir/$to
  }
  puts "flow: wrote $results_dir/final.def and final.v"
}
report_stage 12_eco
report_clock_tree 12_eco
report_partition_clock 12_eco
