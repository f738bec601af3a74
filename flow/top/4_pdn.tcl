# Top power grid

source flow/common.tcl
source flow/top/settings.tcl
load_design 3_pins

# Join cell, SRAM and partition supplies to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails up to TopMetal1 straps, which the partitions' own TopMetal1 stops,
# and TopMetal2 straps over the whole die with pins at the die edge
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_strap_width -pitch $topmetal2_strap_pitch \
  -offset $topmetal2_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 grid from the TopMetal2 straps above it
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Cross each SRAM's upright Metal4 supply pins with Metal5 tied up to TopMetal1. The pitch puts a
# VDD strap in both the periphery band (VDD!) and the array band (VDDARRAY!) whichever way the macro is flipped.
define_pdn_grid -name sram -macro -cells [list $frame_master $filter_master] -halo $sram_grid_halo \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

file delete -force [report_file 4_pdn failed_vias]
pdngen -failed_via_report [report_file 4_pdn failed_vias]

check_power_grid -net VDD
check_power_grid -net VSS

save_design 4_pdn
