# Top first global placement

source flow/common.tcl
source flow/top/settings.tcl
load_design 5_scan_swap

# Drop the buffers that synthesis chose without places
remove_buffers

# Hold the dividers and the frame sync capture at the east edge beside clk, where the tree starts
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_box [[$block findBTerm clk] getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set region [odb::dbRegion_create $block clock_edge]
odb::dbBox_create $region [expr {[$core xMax] - [dbu $clock_edge_width]}] \
  [expr {$clock_y - [dbu [expr {$clock_edge_height / 2}]]}] [$core xMax] \
  [expr {$clock_y + [dbu [expr {$clock_edge_height / 2}]]}]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $clock_edge_cells {
    if {[string match $pattern [$inst getName]]} {
      $region addInst $inst
      incr members
      break
    }
  }
}
puts "flow: $members cells held beside clk"

# Hold the halfband's adder trees above the second state memory, with the logic that feeds their
# registers. Left free, placement spread the trees over both sides of the state memories' row, and
# their paths crossed it up to three times on wires whose global routes went over the memory in one
# repair round and round the row in the next.
if {[llength $halfband_cells] > 0} {
  set members [fanin_cells $halfband_cells]
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set memory [$block findInst $halfband_memory]
  if {$memory eq "NULL"} {
    error "flow: no memory $halfband_memory for the halfband's region"
  }
  set memory_box [$memory getBBox]
  set region_x0 [expr {[microns [$memory_box xMin]] - $macro_halo}]
  set region_x1 [microns [$core xMax]]
  set region_y0 [expr {[microns [$memory_box yMax]] + $macro_halo}]
  set region_y1 [expr {$region_y0 + $area / (($region_x1 - $region_x0) * $halfband_density)}]
  set region [odb::dbRegion_create $block halfband]
  odb::dbBox_create $region [dbu $region_x0] [dbu $region_y0] [dbu $region_x1] [dbu $region_y1]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "flow: %d cells of %.0f um2 held over (%.2f, %.2f) to (%.2f, %.2f)" [llength $members] $area \
    $region_x0 $region_y0 $region_x1 $region_y1]
}

# Spread the cells for wire length alone, which is all that the scan stitch needs
global_placement -density $place_density -skip_io
report_design_area

save_design 6_global_place
