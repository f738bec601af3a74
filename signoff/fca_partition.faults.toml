# fca_partition: faults for the own checks

# Scan shift on the stitched netlist
[[fault]]
name = "scan_link_cut"
build = "make build/checks/scan/fca_partition.v && python3 tests/faults/cut_scan_link.py build/checks/scan/fca_partition.v"
command = "make scan-partition"
says = "SCAN FAIL (1 of"
release = true
needs = ["build/synth/fca_partition/synth.v", "build/partition/1_floorplan.odb", "build/partition/2_macros.odb",
         "build/partition/3_pins.odb", "build/partition/4_pdn.odb", "build/partition/5_scan_swap.odb",
         "build/partition/6_global_place.odb", "build/partition/7_scan_stitch.odb"]

# Floorplan checks of the placed partition
[[fault]]
name = "elastic_buffer_turned"
build = "python3 tests/faults/turn_instance.py build/partition/8_place.def u_buffer.u_macro FS"
command = "make check-floorplan-partition"
says = "check: FAIL macro elastic buffer"
release = true
needs = ["build/synth/fca_partition/synth.v", "build/partition/1_floorplan.odb", "build/partition/2_macros.odb",
         "build/partition/3_pins.odb", "build/partition/4_pdn.odb", "build/partition/5_scan_swap.odb",
         "build/partition/6_global_place.odb", "build/partition/7_scan_stitch.odb", "build/partition/8_place.odb",
         "build/partition/8_place.def"]
