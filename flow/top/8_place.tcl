# Top placement

source flow/common.tcl
source flow/top/rows.tcl
source flow/top/reset.tcl
source flow/top/settings.tcl
load_design 7_scan_stitch

# Place again for timing from where the cells stand, with the chains in
global_placement -timing_driven -incremental -density $place_density
open_side_rows

# Give the divider's reset pins their own branch before the repair buffers the fast reset
build_divider_reset $reset_branch_cell $reset_branch_spacing

# Buffer the ports, then repair slew, load and fanout, which builds the scan enable's buffer tree
buffer_ports
buffer_every_port $port_buffer
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Buffer the ports whose nets the repair split
buffer_every_port $port_buffer

# Legalize
detailed_placement
improve_placement
check_placement -report_file_name [report_file 8_place placement]

estimate_parasitics -placement
report_stage 8_place
report_divider_reset 8_place

save_design 8_place
