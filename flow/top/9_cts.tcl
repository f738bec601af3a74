# Top clock tree and timing repair

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/reset.tcl
source flow/top/settings.tcl
set timing_corners {slow fast}
load_design 8_place
set block [ord::get_db_block]

# Take the SRAM clocks and the quarter gate off the tree builder's nets. It would give the SRAMs a
# branch of their own, and it balanced the partitions by a wire model that put their clock pins
# 0.7 ns apart.
set detached [detach_sram_clocks]
set quarter_gate [$block findInst $quarter_gate_name]
set hidden {}
foreach pin {CLK GCLK} {
  set iterm [$quarter_gate findITerm $pin]
  lappend hidden $iterm [$iterm getNet]
  $iterm disconnect
}

# Build the fast, half and register clock trees
clock_tree_synthesis -sink_clustering_size $clock_cluster_size
foreach {iterm net} $hidden {
  $iterm connect $net
}

# Give the partitions a trunk of their own, clock both columns alike, then set their registers'
# lag behind the top's
set trunk [build_partition_trunk $quarter_gate_name/GCLK $trunk_cell $trunk_spacing $trunk_leaf_offset]
detailed_placement
set clock_tree_built 1
read_constraints
lappend trunk {*}[equalize_partition_columns [lrange $trunk 0 1] $clock_delay_cell slow $clock_tolerance]
lappend trunk {*}[balance_partition_clock $quarter_gate_name/CLK slow $partition_lag $clock_delay_cell \
  $clock_tolerance]

# Clock the register port's registers with the rest, for the bridge's crossings in shift
lappend trunk {*}[align_port_clock clk_reg clk_reg slow $clock_delay_cell $clock_tolerance]
fix_clock_cells $trunk

# Clock each SRAM from a leaf of its own clock beside it
attach_sram_clocks $detached $clock_fanout

# Time the ports against the tree
estimate_parasitics -placement
read_constraints
report_clock_slack 9_cts_tree
report_clock_slack 9_cts_tree min

# Repair limits, setup, then hold at both corners
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Buffer the ports whose nets the repair split, and legalize
buffer_every_port $port_buffer
detailed_placement
check_placement -report_file_name [report_file 9_cts placement]

estimate_parasitics -placement
report_stage 9_cts
report_clock_tree 9_cts
report_partition_clock 9_cts
report_divider_reset 9_cts

save_design 9_cts
