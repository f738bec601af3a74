# Top timing view in shift

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl

# Link the partitions' shift views in place of their functional ones
dict for {view_corner files} $liberty_by_corner {
  set files [lreplace $files end end $partition_views/${partition_master}_shift_$view_corner.lib]
  dict set liberty_by_corner $view_corner $files
}

# Write one corner a session in the shift mode, from constraints without the ports' driving cell
set corner [flow_env FLOW_CORNER slow]
set timing_corners [list $corner]
set ::env(SIGNOFF_MODE) shift
set ::env(TIMING_VIEWS) 1
set clock_tree_built 1
load_design final
read_corner_spef $results_dir/final.spef $timing_corners
read_constraints
report_clock_slack 15_shift_views_$corner
report_clock_slack 15_shift_views_$corner min

set view $results_dir/fca_top_shift_$corner.lib
write_timing_model -library_name fca_top_shift_$corner -cell_name fca_top $view
puts "flow: wrote $view"
