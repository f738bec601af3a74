# fca_top-invert: faults for the own checks
#
# Each fault is planted in the patched copy under build/eco/invert or in the ECO's own layout and
# views, and each command is made with ECO=invert, so that a check that still read the 6-tap top's
# sources or layout would pass and fail the fault. The 4-tap and 6-tap tops' faults stay with
# their own configuration.

# Four-state reset check on the patched RTL
[[fault]]
name = "in_ready_reset_removed"
build = "make ECO=invert eco-source && patch -p1 -d build/eco/invert < tests/faults/in_ready_reset.patch"
command = "make ECO=invert xprop"
says = "in_ready is xxxx"
release = true

# Phase test on the patched RTL
[[fault]]
name = "quarter_phase_moved"
build = "make ECO=invert eco-source && patch -p1 -d build/eco/invert < tests/faults/quarter_phase.patch"
command = "make ECO=invert phase"
says = "first quarter edge after a sync: e0+3"
release = true

# Chains of the ECO's routed netlist, traced before the shift through them and the partitions'
[[fault]]
name = "scan_link_cut"
build = "make ECO=invert build/checks-invert/scan/fca_top.v && python3 tests/faults/cut_scan_link.py build/checks-invert/scan/fca_top.v"
command = "make ECO=invert scan-top"
says = "does not reach scan_out["
release = true
needs = ["build/synth/fca_partition/synth.v", "build/synth/fca_top-taps6/synth.v", "build/partition/*.odb",
         "build/partition/*.lib", "build/top-taps6/12_hold.odb", "build/top-taps6/final.odb",
         "build/top-taps6/final.v", "build/top-taps6/final.spef", "build/synth/fca_top-invert/synth.v",
         "build/top-invert/eco_edits.tcl", "build/top-invert/12_eco.odb",
         "build/top-invert/12_hold.odb", "build/top-invert/final.odb"]

# The ECO's abstract against the 6-tap top's
[[fault]]
name = "frame_sync_moved"
build = "python3 tests/faults/move_pin.py build/handoff-invert/fca_top/fca_top.lef frame_sync 0 4.2"
command = "python3 scripts/handoff_check.py --release build/handoff-taps6/fca_top/fca_top.lef --record runs/handoff-taps6.rst build/handoff-invert"
says = "moved ['frame_sync at"
release = true
