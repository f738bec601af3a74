# Partition timing view in shift

source flow/common.tcl
source flow/partition/settings.tcl
source flow/parasitics.tcl

# Write one corner a session in the shift mode, from constraints without the ports' driving cell
set corner [flow_env FLOW_CORNER slow]
set timing_corners [list $corner]
set ::env(SIGNOFF_MODE) shift
set ::env(TIMING_VIEWS) 1
set clock_tree_built 1
load_design final

# Time the extracted layout
read_corner_spef $results_dir/final.spef $timing_corners
read_constraints
report_clock_slack 14_shift_views_$corner
report_clock_slack 14_shift_views_$corner min

set view $results_dir/fca_partition_shift_$corner.lib
write_timing_model -library_name fca_partition_shift_$corner -cell_name fca_partition $view
puts "flow: wrote $view"
