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

# Take the core grid's TopMetal1 piece out of the crossing of the two channels. It joins no
# TopMetal2 strap there, and its via stacks to the rails took the upright tracks where the center
# channel's wires turn into the column channel, which overflowed at global route. The column
# channel's own straps feed those rails.
set partitions [instances_of $partition_master]
set lefts [lsort -real [lmap inst $partitions {microns [[$inst getBBox] xMin]}]]
set rights [lsort -real [lmap inst $partitions {microns [[$inst getBBox] xMax]}]]
set bottoms [lsort -real [lmap inst $partitions {microns [[$inst getBBox] yMin]}]]
set tops [lsort -real [lmap inst $partitions {microns [[$inst getBBox] yMax]}]]
set crossing [lmap edge [list [lindex $rights 0] [lindex $tops 0] [lindex $lefts end] [lindex $bottoms end]] {dbu $edge}]

proc in_crossing {box} {
  lassign $::crossing x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

set removed 0
foreach net_name {VDD VSS} {
  set swires [[[ord::get_db_block] findNet $net_name] getSWires]
  set spans {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [in_crossing $box]} {
        lappend spans [list [$box xMin] [$box xMax]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {![in_crossing $box]} {
        continue
      }
      foreach span $spans {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "flow: $removed supply shapes taken out of the channel crossing"

check_power_grid -net VDD
check_power_grid -net VSS

save_design 4_pdn
