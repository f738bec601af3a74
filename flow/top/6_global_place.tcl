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

# Spread the cells for wire length alone, which is all that the scan stitch needs
global_placement -density $place_density -skip_io
report_design_area

save_design 6_global_place
