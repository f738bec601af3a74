# Partition clock tree and timing repair

source flow/common.tcl
source flow/partition/settings.tcl
set timing_corners {slow fast}
set_arrival_corner slow
load_design 8_place

# Balance the reset tree
foreach port $reset_ports {
  build_reset_tree $port $clock_fanout
}

# Build the clock tree without the SRAMs, then clock each SRAM from a leaf beside it
set detached [detach_macro_clocks]
clock_tree_synthesis -sink_clustering_size $clock_fanout
attach_macro_clocks $detached $clock_fanout

# Time the ports against the tree
set clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Repair limits, setup, then hold at both corners. The slot_sync and cascade paths get their hold
# delay first, and the general repair is kept off the slot_sync cone, where it pads and slows cells for
# ends that already meet the margin.
repair_design
repair_timing -setup -setup_margin $setup_margin
pad_hold $branch_hold_ports branches $hold_margin $hold_pad_cells $hold_pad_rounds -placement
pad_hold $endpoint_hold_ports endpoints $endpoint_hold_margin $hold_pad_cells $hold_pad_rounds -placement
set held [fanout_cone $endpoint_hold_ports]
set_dont_touch $held
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $held
repair_timing -setup -setup_margin $setup_margin

# Buffer the ports whose nets the repair split, and legalize
buffer_every_port $port_buffer
detailed_placement
check_placement -report_file_name [report_file 9_cts placement]

estimate_parasitics -placement
report_stage 9_cts
report_clock_tree 9_cts

save_design 9_cts
