# Top finish

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/reset.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl
set timing_corners {slow fast}
set clock_tree_built 1
load_design 10_route

# Fill the rows, decap having taken its place before routing
filler_placement $fill_cells
global_connect
check_placement -report_file_name [report_file 11_finish placement]

# Check the antennas again with the fillers in
check_antennas -report_file [report_file 11_finish antennas]

# Write the final layout and netlist before extraction, which drops the router's patches
save_design 11_finish
write_def $results_dir/final.def
write_db $results_dir/final.odb
write_verilog $results_dir/final.v
puts "flow: wrote $results_dir/final.def and final.v"

# Time the extracted layout
set spef $results_dir/11_finish.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
file copy -force $spef $results_dir/final.spef
read_corner_spef $spef $timing_corners
read_constraints
report_stage 11_finish
report_clock_tree 11_finish
report_partition_clock 11_finish
report_divider_reset 11_finish
