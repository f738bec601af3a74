# Top timing ECO on the routed layout

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/reset.tcl
source flow/top/eco.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl
set timing_corners {slow fast}
set clock_tree_built 1
load_design 11_finish

# Time the extracted layout
read_corner_spef $results_dir/11_finish.spef $timing_corners
read_constraints
report_clock_slack 12_eco_before
report_clock_slack 12_eco_before min

# Give the cells of the last late paths a larger drive, which changes no net. The repair resized
# 550 cells and added 150 buffers here, which detailed routing could not finish around. Each pass
# is routed and extracted before the next, because the router also moves neighbouring wires: on the
# 4-tap top one pass doubled the load of a state memory's read buffer beside the one it mended, and
# on the 6-tap top one left a halfband gate driving 0.17 pF.
set before_slack [worst_slack -max]
set best_slack $before_slack
set kept ""
set pass 0
while {[worst_slack -max] < $eco_setup_target && $pass < $eco_passes} {
  incr pass
  set before [placement_snapshot]
  remove_fill_cells $fill_cells
  global_route -start_incremental
  set changed [upsize_late_paths $eco_setup_target $eco_slew $eco_rounds]
  if {[llength $changed] == 0} {
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    puts "flow: pass $pass found no cell to mend"
    incr pass -1
    break
  }
  place_changed_cells $changed
  puts "flow: pass $pass, [llength $changed] cells changed, [unroute_changed $before] nets routed again"
  global_route -end_incremental -congestion_report_file [report_file 12_eco congestion]

  # Route in detail, and fill again
  detailed_route -output_drc [report_file 12_eco drc] -droute_end_iter $route_iterations
  check_antennas -report_file [report_file 12_eco antennas]
  filler_placement $fill_cells
  global_connect
  check_placement -report_file_name [report_file 12_eco placement]

  # Write the pass's layout before extraction, which drops the router's patches
  save_design 12_eco_$pass
  write_verilog $results_dir/12_eco_$pass.v
  set spef $results_dir/12_eco_$pass.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_corner_spef $spef $timing_corners
  read_constraints
  puts [format "flow: pass %d, setup %.3f ns on the extracted layout" $pass [worst_slack -max]]

  # Keep the best pass that gained on the extracted layout. A pass that lost still goes on, since
  # the next one can mend the wires that its routes lengthened.
  if {[worst_slack -max] > $best_slack} {
    set best_slack [worst_slack -max]
    set kept 12_eco_$pass
  }
}

# Without a routed pass, the final layout is that of 11_finish as it stands
if {$pass == 0} {
  puts [format "flow: setup %.3f ns on the extracted layout, nothing mended" $before_slack]
  save_design 12_eco
  write_verilog $results_dir/12_eco.v
  set spef $results_dir/12_eco.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_corner_spef $spef $timing_corners
  read_constraints
  set kept 12_eco
} elseif {$kept ne ""} {
  foreach suffix {odb def v spef} {
    file copy -force $results_dir/$kept.$suffix $results_dir/12_eco.$suffix
  }
} else {
  foreach suffix {odb def v spef} {
    file copy -force $results_dir/12_eco_1.$suffix $results_dir/12_eco.$suffix
  }
}

# A worse ECO leaves the final layout that of 11_finish, whose slack the timing stages and sign-off
# then judge. 12_eco.final names the layout kept, from which 12_hold starts.
set marker [open $results_dir/12_eco.final w]
puts $marker [expr {$kept ne "" ? "12_eco" : "11_finish"}]
close $marker
if {$kept eq ""} {
  puts [format "flow: WARNING setup %.3f ns after the ECO, %.3f before it; the final layout stays that of 11_finish" \
    [worst_slack -max] $before_slack]
} else {
  foreach {from to} {12_eco.def final.def 12_eco.odb final.odb 12_eco.v final.v 12_eco.spef final.spef} {
    file copy -force $results_dir/$from $results_dir/$to
  }
  puts [format "flow: wrote %s/final.def and final.v from %s, setup %.3f ns" $results_dir $kept $best_slack]
}
report_stage 12_eco
report_clock_tree 12_eco
report_partition_clock 12_eco
report_divider_reset 12_eco
