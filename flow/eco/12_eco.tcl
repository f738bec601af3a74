# Functional ECO on the 6-tap top's routed layout

source flow/common.tcl
source flow/scan.tcl
source flow/top/clock.tcl
source flow/top/eco.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl
source flow/eco/settings.tcl
source flow/eco/eco.tcl
set timing_corners {slow fast}
set clock_tree_built 1

# Read the final layout of the 6-tap top, timed on its own extraction
read_libraries
read_db $base_dir/final.odb
set_layer_parasitics
set_layers
estimate_parasitics -placement
read_constraints
# Scale the base's SPEF in a private copy, since the base's folder belongs to its own build
foreach corner $timing_corners {
  read_scaled_spef $base_dir/final.spef $design $corner -corner $corner
}
read_constraints
report_clock_slack 12_eco_base
report_clock_slack 12_eco_base min

# Keep the released layout's own slack, the least that the ECO's repair must hold
set channel [open [report_file 12_eco base_slack] w]
puts $channel [format "%.4f %.4f" [worst_slack -max] [worst_slack -min]]
close $channel
set before [placement_snapshot]
set start_cells [dict size $before]
write_start_cells $before [report_file 12_eco start_cells]

# Apply the edits, then sweep the logic that nothing reads any more
limit_routes_over_macros {*}$eco_macro_route_adjustment
global_route -start_incremental
source $edits_file
global_connect
set removed [remove_dead_cells]
puts "flow: [llength $::eco_new] cells added, [llength $removed] cells no longer read taken out"
set report [open [report_file 12_eco removed] w]
puts $report [join [lsort $removed] \n]
close $report

# Place the new cells near what they connect to, every start cell held. Fill cells make room only
# around them.
place_new_cells $eco_place_rounds $eco_endpoint_weight
set fill_taken [clear_fill_around $::eco_new $fill_cells 20.0 [expr {3 * $row_height}]]
place_changed_cells $::eco_new
report_displacement [report_file 12_eco displacement]

# Join the new pins to the nearest net of each signal, through buffers of their own where the
# signal's nets are full or far, and the new flops to a chain
set buffers [connect_pending $eco_buffer $eco_isolation]

# Drive the loads that a macro stands between a new gate and, through a buffer beside the gate
lappend buffers {*}[drive_across_macros $eco_drive_buffer]
if {[llength $buffers] > 0} {
  incr fill_taken [clear_fill_around $buffers $fill_cells 20.0 [expr {3 * $row_height}]]
  place_changed_cells $buffers
}
puts "flow: $fill_taken fill cells taken out around the new cells"
stitch_new_registers
global_connect
check_placement -report_file_name [report_file 12_eco placement]
set counts [report_start_cells [report_file 12_eco start_cells] $fill_cells [report_file 12_eco start_changes]]
puts "flow: $start_cells start cells, placed: $counts"
if {[dict get $counts logic moved] > 0 || [dict get $counts logic resized] > 0} {
  error "flow: start cells moved or resized: $counts"
}

# Record the cells added and the nets touched, which the repair stage may still change
set report [open [report_file 12_eco added] w]
puts $report [join [lsort $::eco_new] \n]
close $report

# Route the touched nets again
set unrouted [unroute_touched]
puts "flow: $unrouted nets routed again"
global_route -end_incremental -congestion_report_file [report_file 12_eco congestion]
set report [open [report_file 12_eco rerouted] w]
puts $report [join [lsort [dict keys $::eco_touched]] \n]
close $report

# Route the touched nets in detail around the held wiring of every other net, mending antennas
# until the check is clean
route_and_mend_antennas 12_eco $eco_antenna_rounds $::eco_touched $::eco_new

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -report_file_name [report_file 12_eco placement]
set counts [report_start_cells [report_file 12_eco start_cells] $fill_cells [report_file 12_eco start_changes]]
puts "flow: start cells after routing: $counts"
if {[dict get $counts logic moved] > 0 || [dict get $counts logic resized] > 0} {
  error "flow: start cells moved or resized: $counts"
}

# Write the layout before extraction, which drops the router's patches
save_design 12_eco
write_verilog $results_dir/12_eco.v
set spef $results_dir/12_eco.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_corner_spef $spef $timing_corners
read_constraints
report_stage 12_eco
report_clock_tree 12_eco
report_partition_clock 12_eco
