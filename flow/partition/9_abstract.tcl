# Partition abstract

source flow/common.tcl
source flow/partition/settings.tcl
load_design 8_place

# Write the LEF that the top places
set abstract [flow_env FLOW_PARTITION_LEF $results_dir/fca_partition.lef]
write_abstract_lef -bloat_occupied_layers $abstract
puts "flow: wrote $abstract"
