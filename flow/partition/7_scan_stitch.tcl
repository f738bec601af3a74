# Partition scan chains

source flow/common.tcl
source flow/scan.tcl
source flow/partition/settings.tcl
load_design 6_global_place

# Stitch the chains by place
set scan_out_buffer sg13g2_buf_2
stitch_scan_chains [report_file 7_scan_stitch chains]


save_design 7_scan_stitch
