# fca_top: faults for the own checks
#
# Both tops run these faults, and every one but the abstract comparison is planted in the 4-tap
# top's build, because make takes the tap count from TAPS and not from the variant's name.

# Four-state reset check on the RTL
[[fault]]
name = "in_ready_reset_removed"
patch = "tests/faults/in_ready_reset.patch"
command = "make xprop"
says = "in_ready is xxxx"
release = true

# Phase test on the RTL
[[fault]]
name = "quarter_phase_moved"
patch = "tests/faults/quarter_phase.patch"
command = "make phase"
says = "first quarter edge after a sync: e0+3"
release = true

# Feeder bench against a broken model
[[fault]]
name = "feeder_model_broken"
patch = "tests/faults/feeder_model_broken.patch"
command = "make feeder-bench-4"
says = "mismatch slot"
release = true

# Scan shift through the top's chains and the partitions'
[[fault]]
name = "scan_link_cut"
build = "make build/checks/scan/fca_top.v && python3 tests/faults/cut_scan_link.py build/checks/scan/fca_top.v"
command = "make scan-top"
says = "SCAN FAIL (1 of"
release = true
needs = ["build/synth/fca_partition/synth.v", "build/synth/fca_top/synth.v", "build/partition/*.odb",
         "build/partition/*.lib", "build/top/1_floorplan.odb", "build/top/2_macros.odb", "build/top/3_pins.odb",
         "build/top/4_pdn.odb", "build/top/5_scan_swap.odb", "build/top/6_global_place.odb",
         "build/top/7_scan_stitch.odb"]

# Floorplan checks of the placed top
[[fault]]
name = "partition_turned"
build = "python3 tests/faults/turn_instance.py build/top/8_place.def u_partition0 FS"
command = "make check-floorplan-top"
says = "check: FAIL partition u_partition0"
release = true
needs = ["build/synth/fca_partition/synth.v", "build/synth/fca_top/synth.v", "build/partition/*.odb",
         "build/partition/*.lib", "build/top/1_floorplan.odb", "build/top/2_macros.odb", "build/top/3_pins.odb",
         "build/top/4_pdn.odb", "build/top/5_scan_swap.odb", "build/top/6_global_place.odb",
         "build/top/7_scan_stitch.odb", "build/top/8_place.odb", "build/top/8_place.def"]

# The 6-tap abstract against release 1.0's
[[fault]]
name = "frame_sync_moved"
build = "python3 tests/faults/move_pin.py build/handoff-taps6/fca_top/fca_top.lef frame_sync 0 4.2"
command = "python3 scripts/handoff_check.py --release build/handoff/fca_top/fca_top.lef --record runs/handoff.rst build/handoff-taps6"
says = "moved ['frame_sync at"
release = true
