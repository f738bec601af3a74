# Top macro placement

source flow/common.tcl
source flow/top/rows.tcl
source flow/top/settings.tcl
load_design 1_floorplan

set block [ord::get_db_block]
set die_height [microns [[$block getDieArea] yMax]]

# Place the partitions 2x2 on the west half. The south row is flipped, so every
# partition's pin end faces the center channel.
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "flow: expected four $partition_master, found [llength $partitions]"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set column [expr {$index % 2}]
  set row [expr {$index / 2}]
  set x [expr {$edge_strip + $column * ($partition_width + $channel_x)}]
  if {$row == 0} {
    set y [expr {$edge_strip + $partition_height + $channel_y}]
    set orient R0
  } else {
    set y $edge_strip
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}
set east_x [snap [expr {$edge_strip + 2 * $partition_width + $channel_x + $east_margin}] $site_width]

# Find the memories by master and name
set frame_buffer [instances_of $frame_master]
set coefficients {}
set states {}
foreach inst [instances_of $filter_master] {
  if {[string match $coefficient_pattern [$inst getName]]} {
    lappend coefficients $inst
  } elseif {[string match $state_pattern [$inst getName]]} {
    lappend states $inst
  }
}

# The counts follow TAPS: two coefficient and three state memories at 6 taps, one and two at 4
set coefficient_count [llength $coefficients]
set state_count [llength $states]
if {[llength $frame_buffer] != 1 || $coefficient_count < 1 || $coefficient_count > 2 || \
    $state_count < 1 || $state_count > 3} {
  error "flow: expected one frame buffer, one or two coefficient and one to three state memories"
}
puts "flow: $coefficient_count coefficient and $state_count state memories"
set frame_width [microns [[$frame_buffer getMaster] getWidth]]
set frame_height [microns [[$frame_buffer getMaster] getHeight]]
set memory_width [microns [[[lindex $states 0] getMaster] getWidth]]
set memory_height [microns [[[lindex $states 0] getMaster] getHeight]]

# Size the bands for the cells of the netlist at the placement density, with room for scan,
# repair and the clock tree
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core_x1 [microns [[$block getCoreArea] xMax]]
set band_total [expr {$cell_area * $cell_growth / (($core_x1 - $east_x) * $place_density)}]
set band_h_height [expr {$band_total * $band_h_share}]
set band_f_height [expr {$band_total - $band_h_height}]
puts [format "flow: %.0f um2 of cells, bands H and F %.1f and %.1f um high" $cell_area $band_h_height $band_f_height]

# Stack the east half about the die's centerline, from the bottom: third state memory,
# band F, two state memories, the lower coefficient memory back to back with them,
# band H, then the frame buffer and the upper coefficient memory
set low_state_height [expr {$state_count > 2 ? $memory_height : 0.0}]
set low_coefficient_height [expr {$coefficient_count > 1 ? $memory_height + $macro_gap : $macro_gap}]
set stack_height [expr {$low_state_height + $band_f_height + $memory_height + $low_coefficient_height + \
  $band_h_height + $frame_height}]
set state_low_y [snap [expr {($die_height - $stack_height) / 2}] $row_height]
set state_high_y [snap [expr {$state_low_y + $low_state_height + $band_f_height}] $row_height]
set coefficient_low_y [snap [expr {$state_high_y + $memory_height + $macro_gap}] $row_height]
set top_row_y [snap [expr {$state_high_y + $memory_height + $low_coefficient_height + $band_h_height}] $row_height]
set second_x [snap [expr {$east_x + $memory_width + $macro_gap}] $site_width]
set coefficient_high_x [snap [expr {$east_x + $frame_width + $macro_gap}] $site_width]

# Face band H from above with the frame buffer and the upper coefficient memory, from below with the other
place_macro -macro_name [$frame_buffer getName] -location [list $east_x $top_row_y] -orientation R0 -exact
place_macro -macro_name [[lindex $coefficients 0] getName] -location [list $coefficient_high_x $top_row_y] \
  -orientation R0 -exact
if {$coefficient_count > 1} {
  place_macro -macro_name [[lindex $coefficients 1] getName] -location [list $east_x $coefficient_low_y] \
    -orientation MX -exact
}

# Face band F from above with two state memories, from below with the third, under the one that feeds it
place_macro -macro_name [[lindex $states 0] getName] -location [list $east_x $state_high_y] -orientation R0 -exact
if {$state_count > 1} {
  place_macro -macro_name [[lindex $states 1] getName] -location [list $second_x $state_high_y] -orientation R0 -exact
}
if {$state_count > 2} {
  place_macro -macro_name [[lindex $states 2] getName] -location [list $second_x $state_low_y] -orientation MX -exact
}

# Keep cells and rails a halo away from every macro
foreach inst [concat $partitions $frame_buffer $coefficients $states] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [dbu [expr {[[$inst getMaster] getName] eq $partition_master ? $partition_halo : $macro_halo}]]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts [format "flow: %s %s at (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# Leave more room at each SRAM's pin face, where the pins of its control block crowd the middle of
# the edge. With the plain halo, their wires overflowed the first row of cells beyond it.
if {$pin_face_halo > 0} {
  foreach inst [concat $frame_buffer $coefficients $states] {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    set face [dbu $pin_face_halo]
    if {[$inst getOrient] eq "MX"} {
      odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMax] + $face}]
    } else {
      odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $face}] \
        [expr {[$box xMax] + $halo}] [$box yMin]
    }
  }
}

# Keep the gaps between the SRAMs of a row free for the wires between the bands, out to the halo
# above and below them where the pin faces are kept clear
set gap_reach [expr {$pin_face_halo > 0 ? [dbu $macro_halo] : 0}]
foreach pair [list [list $frame_buffer [lindex $coefficients 0]] [lrange $states 0 1]] {
  if {[llength $pair] < 2 || [lindex $pair 1] eq ""} {
    continue
  }
  set left [[lindex $pair 0] getBBox]
  set right [[lindex $pair 1] getBBox]
  odb::dbBlockage_create $block [$left xMax] [expr {[$left yMin] - $gap_reach}] [$right xMin] \
    [expr {[$left yMax] + $gap_reach}]
}

# Drop row pieces narrower than a strap pitch, which can miss every TopMetal1 strap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Lay rows beside the partitions for the cells that serve their pins. Both strips are narrower
# than the strap pitch, so the grid gives them straps of their own.
foreach box [side_row_boxes] {
  lay_rows {*}$box
}

# Keep logic in the bands: close the east half above and below them, but for a strip along
# the south edge for the register bridge. The dividers' column at the east edge stays open
# level with the bands.
set core_y0 [microns [[$block getCoreArea] yMin]]
set core_y1 [microns [[$block getCoreArea] yMax]]
set closed_x0 [expr {$east_x - $macro_halo}]
set closed_x1 $core_x1
set stack_top [expr {$top_row_y + $frame_height + $macro_halo}]
set stack_bottom [expr {$state_low_y - $macro_halo}]
foreach {y0 y1} [list $stack_top $core_y1 [expr {$core_y0 + $bridge_strip}] $stack_bottom] {
  odb::dbBlockage_create $block [dbu $closed_x0] [dbu $y0] [dbu $closed_x1] [dbu $y1]
  puts [format "flow: placement closed over (%.2f, %.2f) to (%.2f, %.2f)" $closed_x0 $y0 $closed_x1 $y1]
}

# Close the column beside the partitions above and below the bands until the logic is placed,
# when its buffers and diodes may go there. Left open, it drew the IFFT's registers away from
# band H along the whole height of the die.
set column_x0 [expr {[tcl::mathfunc::max {*}[lmap inst $partitions {microns [[$inst getBBox] xMax]}]] + $partition_halo}]
foreach {y0 y1} [list $stack_top $core_y1 $core_y0 $stack_bottom] {
  odb::dbBlockage_create $block [dbu $column_x0] [dbu $y0] [dbu $closed_x0] [dbu $y1]
  puts [format "flow: placement closed over (%.2f, %.2f) to (%.2f, %.2f) until placed" $column_x0 $y0 $closed_x0 $y1]
}

save_design 2_macros
