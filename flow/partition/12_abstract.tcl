# Partition abstract

source flow/common.tcl
source flow/partition/settings.tcl
load_design final

# Write the LEF that the top places
set abstract [flow_env FLOW_PARTITION_LEF $results_dir/fca_partition.lef]
write_abstract_lef -bloat_occupied_layers $abstract
puts "flow: wrote $abstract"
