# Partition finish

source flow/common.tcl
source flow/partition/settings.tcl
source flow/parasitics.tcl
set timing_corners {slow fast}
set_arrival_corner slow
set clock_tree_built 1
load_design 10_route

# Fill the rows, decap having taken its place before routing
filler_placement $fill_cells
global_connect
check_placement -report_file_name [report_file 11_finish placement]

# Check the antennas again with the fillers in
check_antennas -report_file [report_file 11_finish antennas]

# Write the final layout before extraction, which drops the router's patches
save_design 11_finish
write_def $results_dir/final.def
write_db $results_dir/final.odb
puts "flow: wrote $results_dir/final.def"

# Time the extracted layout
set spef $results_dir/final.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
read_corner_spef $spef $timing_corners
read_constraints
report_stage 11_finish
report_clock_tree 11_finish
