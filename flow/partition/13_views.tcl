# Partition timing view

source flow/common.tcl
source flow/partition/settings.tcl
source flow/parasitics.tcl

# Write one corner a session, since a view written beside other corners takes the slow corner's
# clock to output. The constraints leave out the ports' driving cell for views, which would
# otherwise count into every arc.
set corner [flow_env FLOW_CORNER slow]
set timing_corners [list $corner]
set ::env(TIMING_VIEWS) 1
set clock_tree_built 1

# A reference view is timed on another extraction of the same layout, read as it stands, and is
# written with its reports outside the results, which may belong to a finished build
set reference_spef [flow_env FLOW_VIEW_PARASITICS ""]
set reference_view [flow_env FLOW_VIEW_OUT ""]
if {($reference_spef eq "") != ($reference_view eq "")} {
  error "flow: FLOW_VIEW_PARASITICS and FLOW_VIEW_OUT go together"
}
if {$reference_spef ne "" && ![file readable $reference_spef]} {
  error "flow: cannot read $reference_spef"
}
load_design final

# Time the extracted layout
if {$reference_spef eq ""} {
  read_corner_spef $results_dir/final.spef $timing_corners
  set stage 13_views_$corner
  set view $results_dir/fca_partition_$corner.lib
} else {
  read_spef $reference_spef
  puts "flow: $reference_spef read as it stands for the $corner corner"
  set stage [file rootname [file tail $reference_view]]
  set view $reference_view
  file mkdir [file dirname $view]
  set results_dir [file dirname $view]
}
read_constraints
report_clock_slack $stage
report_clock_slack $stage min

write_timing_model -library_name fca_partition_$corner -cell_name fca_partition $view
puts "flow: wrote $view"
