# Top row procedures

# Boxes beside the partitions, a partition halo clear of them: the west strip, which holds the
# port buffers, and the channel between the columns, which holds the quarter clock's west leaf,
# antenna diodes and repeaters beside the inner pins
proc side_row_boxes {} {
  set partitions [instances_of $::partition_master]
  set west_edges [lsort -real [lmap inst $partitions {microns [[$inst getBBox] xMin]}]]
  set east_edges [lsort -real [lmap inst $partitions {microns [[$inst getBBox] xMax]}]]
  set y0 [expr {[tcl::mathfunc::min {*}[lmap inst $partitions {microns [[$inst getBBox] yMin]}]] - $::partition_halo}]
  set y1 [expr {[tcl::mathfunc::max {*}[lmap inst $partitions {microns [[$inst getBBox] yMax]}]] + $::partition_halo}]
  set channel_x0 [expr {[lindex $east_edges 0] + $::partition_halo}]
  set channel_x1 [expr {[lindex $west_edges end] - $::partition_halo}]
  set core_x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
  return [list \
    [list west_strip $core_x0 $y0 [expr {[lindex $west_edges 0] - $::partition_halo}] $y1] \
    [list column_channel $channel_x0 $y0 $channel_x1 $y1]]
}

# Lay whole sites and rows inside a box, each row oriented as the core's row at its height,
# and close the box to placement until the logic is placed
proc lay_rows {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set x0 [expr {[microns [$core xMin]] + ceil(($x0 - [microns [$core xMin]]) / $::site_width) * $::site_width}]
  set sites [expr {int(($x1 - $x0) / $::site_width)}]
  set y [expr {[microns [$core yMin]] + ceil(($y0 - [microns [$core yMin]]) / $::row_height) * $::row_height}]
  set count 0
  while {$y + $::row_height <= $y1} {
    odb::dbRow_create $block ${name}_$count $site [dbu $x0] [dbu $y] [dict get $orients [dbu $y]] HORIZONTAL \
      $sites [dbu $::site_width]
    incr count
    set y [expr {$y + $::row_height}]
  }
  odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  puts [format "flow: %d rows of %d sites from (%.2f, %.2f) for the %s, closed until placement" $count $sites \
    $x0 $y0 [string map {_ " "} $name]]
}

# Open the side rows and the column beside the partitions to the buffers and diodes that come
# after placement: take every blockage west of the SRAMs' halos that keeps no macro's halo
proc open_side_rows {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set east_x0 [tcl::mathfunc::min {*}[lmap inst $macros {
    expr {[[$inst getMaster] getName] eq $::partition_master ? 1e9 : [microns [[$inst getBBox] xMin]] - $::macro_halo}}]]
  set opened 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMax]] > $east_x0 + 0.01} {
      continue
    }
    set halo 0
    foreach inst $macros {
      set macro [$inst getBBox]
      if {[$macro xMin] < [$box xMax] && [$macro xMax] > [$box xMin] && [$macro yMin] < [$box yMax] && \
          [$macro yMax] > [$box yMin]} {
        set halo 1
      }
    }
    if {!$halo} {
      odb::dbBlockage_destroy $blockage
      incr opened
    }
  }
  puts "flow: $opened placement blockages beside the partitions opened"
}
