# Top pin placement

source flow/common.tcl
source flow/top/settings.tcl
load_design 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set west_column_x [expr {$edge_strip + 1.0}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Find the partition pin that each ingress port reaches
set ingress [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  regexp {^[^\[]*} $name base
  if {$base ni $ingress_pins} {
    continue
  }
  set net [$bterm getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "flow: ingress port $name reaches no partition"
  }
  set box [$target getBBox]
  set inst [$target getInst]
  dict lappend ingress [$inst getName] [list $name [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Put west-column ingress beside the partition's own pins. The east column's ports
# line up beyond them, away from the center channel that their wires follow.
set center [expr {[microns [$die yMax]] / 2}]
dict for {inst_name ports} $ingress {
  set inst [$block findInst $inst_name]
  if {[microns [[$inst getBBox] xMin]] >= $west_column_x} {
    continue
  }
  foreach port $ports {
    place_pin -pin_name [lindex $port 0] -layer $pin_layer_horizontal \
      -location [list 0 [lindex $port 1]] -force_to_die_boundary
  }
}
dict for {inst_name ports} $ingress {
  set inst [$block findInst $inst_name]
  if {[microns [[$inst getBBox] xMin]] < $west_column_x} {
    continue
  }
  set north [expr {[microns [[$inst getBBox] yMin]] > $center}]

  # Continue from the far end of the west partition's ingress in the same row
  set edge_ys {}
  dict for {other other_ports} $ingress {
    set other_inst [$block findInst $other]
    if {[microns [[$other_inst getBBox] xMin]] < $west_column_x && \
        ([microns [[$other_inst getBBox] yMin]] > $center) == $north} {
      foreach port $other_ports {
        lappend edge_ys [lindex $port 1]
      }
    }
  }
  set sorted [lsort -real -index 1 $ports]
  if {$north} {
    set y [expr {[tcl::mathfunc::max {*}$edge_ys] + $pin_pitch}]
    set step $pin_pitch
  } else {
    set y [expr {[tcl::mathfunc::min {*}$edge_ys] - $pin_pitch}]
    set step [expr {-$pin_pitch}]
    set sorted [lreverse $sorted]
  }
  foreach port $sorted {
    place_pin -pin_name [lindex $port 0] -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# Keep output, frame sync and clock on the east edge, level with the bands
set east_bottom [microns [$die yMax]]
set east_top 0
foreach inst [concat [instances_of $frame_master] [instances_of $filter_master]] {
  set east_bottom [expr {min($east_bottom, [microns [[$inst getBBox] yMin]])}]
  set east_top [expr {max($east_top, [microns [[$inst getBBox] yMax]])}]
}
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$east_bottom-$east_top

# Keep register port, resets and scan on the south edge of the east half
set south_left [expr {$edge_strip + 2 * [microns [[[ord::get_db] findMaster $partition_master] getWidth]] + $channel_x}]
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:$south_left-[expr {$die_width - $edge_strip}]

# Take release 1.0's places from the pin plan, or let the pin placer choose them
if {$pin_plan ne ""} {
  source $pin_plan
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "flow: pin [$bterm getName] is not in $pin_plan"
    }
  }
  puts "flow: pins east and south from $pin_plan"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $edge_strip
}

save_design 3_pins
