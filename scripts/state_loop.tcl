# Filter state loop: state memory read data, tap shift and new sample into the write port
#
# Reports the worst setup path into the state memories' write data and the worst fast path of the
# top beside it, at one stage of the top's layout. STATE_LOOP_STAGE is 8_place (estimated wires,
# ideal top clocks) or final (the router's extraction, propagated clocks).

source flow/common.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl

# Time the slow corner alone, with the extraction scaled for it
set stage [flow_env STATE_LOOP_STAGE final]
set corner [flow_env STATE_LOOP_CORNER slow]
set timing_corners [list $corner]
set output [flow_env STATE_LOOP_REPORT $results_dir/reports/state_loop_$stage.rpt]
if {$stage ne "8_place"} {
  set clock_tree_built 1
}
load_design $stage
if {$stage eq "8_place"} {
  estimate_parasitics -placement
} else {
  read_scaled_spef $results_dir/$stage.spef fca_top $corner
}

# State memories by name
set write_pins [get_pins -quiet -hierarchical "u_feeder.u_filter.g_state*u_macro/A_DIN*"]
set read_macros [get_cells -quiet -hierarchical "u_feeder.u_filter.g_state*u_macro"]
if {[llength $write_pins] == 0 || [llength $read_macros] == 0} {
  error "state_loop: no state memory pins found"
}

set channel [open $output w]
set loop [find_timing_paths -path_delay max -from $read_macros -to $write_pins -group_path_count 1 -endpoint_path_count 1]
set fast [find_timing_paths -path_delay max -to [get_clocks clk_fast] -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $loop] == 0 || [llength $fast] == 0} {
  error "state_loop: no path found"
}
set loop_slack [sta::time_sta_ui [[lindex $loop 0] slack]]
set fast_slack [sta::time_sta_ui [[lindex $fast 0] slack]]
set line [format "state_loop: %s at the %s corner: %d memories, %d write data pins, loop slack %.3f ns to %s, worst clk_fast slack %.3f ns to %s" \
  $stage $corner [llength $read_macros] [llength $write_pins] $loop_slack [get_full_name [[lindex $loop 0] pin]] \
  $fast_slack [get_full_name [[lindex $fast 0] pin]]]
puts $line
puts $channel $line
close $channel
report_checks -path_delay max -from $read_macros -to $write_pins -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 >> $output
puts "state_loop: report $output"
