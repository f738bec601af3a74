# Partition first global placement

source flow/common.tcl
source flow/partition/settings.tcl
load_design 5_scan_swap

# Drop the buffers that synthesis chose without places
remove_buffers

# Spread the cells for wire length alone, which is all that the scan stitch needs
global_placement -density $place_density -skip_io
report_design_area

save_design 6_global_place
