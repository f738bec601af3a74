# Top hand-off views

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl

# Write one corner a session, from constraints without the ports' driving cell
set corner [flow_env FLOW_CORNER slow]
set timing_corners [list $corner]
set ::env(TIMING_VIEWS) 1
set clock_tree_built 1
load_design final
read_corner_spef $results_dir/final.spef $timing_corners
read_constraints

# Write the timing view of this corner
set view $results_dir/fca_top_$corner.lib
write_timing_model -library_name fca_top_$corner -cell_name fca_top $view
puts "flow: wrote $view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  set abstract $results_dir/fca_top.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "flow: wrote $abstract"
}
