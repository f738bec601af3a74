# Top timing at one corner

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl

# Time one corner a session, as sign-off does, each with the partition's view of that corner
set corner [flow_env FLOW_CORNER slow]
set timing_corners [list $corner]
set clock_tree_built 1
load_design final

# Time the extracted layout
read_corner_spef $results_dir/final.spef $timing_corners
read_constraints
set stage 13_views_$corner
report_clock_slack $stage
report_clock_slack $stage min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > [report_file $stage setup]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > [report_file $stage hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $stage electrical]
report_clock_tree $stage
report_partition_clock $stage
