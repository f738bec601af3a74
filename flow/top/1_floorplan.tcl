# Top floorplan

source flow/common.tcl
source flow/top/settings.tcl
load_design

# Size the die around the partitions: 2x2 with strips and channels
set partition [[ord::get_db] findMaster $partition_master]
set partition_height [microns [$partition getHeight]]
set die_height [expr {2 * $edge_strip + 2 * $partition_height + $channel_y}]
puts [format "flow: die %.2f x %.2f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
if {$die_width / $die_height > 1.5} {
  error "flow: die aspect over 1.5"
}

# Make the core of whole sites and rows
set core_sites [expr {int(($die_width - 2 * $core_margin_x) / $site_width)}]
set core_rows [expr {int(($die_height - 2 * $core_margin_y) / $row_height)}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_sites * $site_width}] [expr {$core_margin_y + $core_rows * $row_height}]]

# Lay tracks on the cell grid, which the kit's default pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layers

save_design 1_floorplan
