# Partition macro placement

source flow/common.tcl
source flow/partition/settings.tcl
load_design 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# Find the memories by master
set elastic [instances_of $elastic_master]
set states [instances_of $state_master]
if {[llength $elastic] != 1 || [llength $states] != 2} {
  error "flow: expected one $elastic_master and two $state_master, found [llength $elastic] and [llength $states]"
}
set elastic_height [microns [[$elastic getMaster] getHeight]]
set state_height [microns [[[lindex $states 0] getMaster] getHeight]]

# Put the elastic buffer on band B, flush west, pins down
set elastic_y [expr {$core_y0 + $band_b_height}]
place_macro -macro_name [$elastic getName] -location [list $core_x0 $elastic_y] -orientation R0 -exact

# Stack the lower state memory on it, flipped so that its pins face band A
set lower_y [expr {$elastic_y + $elastic_height + $macro_gap}]
place_macro -macro_name [[lindex $states 0] getName] -location [list $core_x0 $lower_y] -orientation MX -exact

# Put the upper state memory against the north edge, pins down to band A
set upper_y [expr {$core_y1 - $state_height}]
place_macro -macro_name [[lindex $states 1] getName] -location [list $core_x0 $upper_y] -orientation R0 -exact

# Keep cells and rails a halo away from every macro
foreach inst [concat $elastic $states] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  puts [format "flow: %s %s at (%.2f, %.2f) %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set band_a [expr {$upper_y - $lower_y - $state_height}]
puts [format "flow: band A %.2f um high, column beside the elastic buffer %.2f um wide" $band_a \
  [expr {[microns [$core xMax]] - $core_x0 - [microns [[$elastic getMaster] getWidth]] - $macro_halo}]]

save_design 2_macros
