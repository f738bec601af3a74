# Partition pin placement

source flow/common.tcl
source flow/partition/settings.tcl
load_design 2_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

proc compare_port_names {a b} {
  regexp {^([^\[]*)(\[(\d+)\])?$} $a -> base_a - index_a
  regexp {^([^\[]*)(\[(\d+)\])?$} $b -> base_b - index_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {($index_a eq "" ? -1 : $index_a) - ($index_b eq "" ? -1 : $index_b)}]
}

# Sort the ports by edge; the first pattern that matches wins
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach pattern $west_pins {
    if {[string match $pattern $name]} {
      set side west
      break
    }
  }
  if {$side eq ""} {
    foreach pattern $east_pins {
      if {[string match $pattern $name]} {
        set side east
        break
      }
    }
  }
  if {$side eq ""} {
    error "flow: port $name matches no edge"
  }
  lappend $side $name
}

# Pair each cascade and forward input with the output of the west neighbour that drives it,
# so that the links cross the channel between partitions straight
set pin_pairs {cascade_in_ out_ cfg_fwd_ cfg_}
set west_single {}
set west_paired {}
set partner [dict create]
foreach name [lsort -command compare_port_names $west] {
  set east_name ""
  foreach {west_prefix east_prefix} $pin_pairs {
    if {[string match ${west_prefix}* $name]} {
      set east_name $east_prefix[string range $name [string length $west_prefix] end]
      break
    }
  }
  if {$east_name ne "" && $east_name in $east} {
    lappend west_paired $name
    dict set partner $name $east_name
  } else {
    lappend west_single $name
  }
}
set east_single {}
set paired_east [dict values $partner]
foreach name [lsort -command compare_port_names $east] {
  if {$name ni $paired_east} {
    lappend east_single $name
  }
}

# Fill slots from the south edge up: single pins first, pairs above them at equal heights
set first_pair_slot [expr {max([llength $west_single], [llength $east_single])}]
set slot_count [expr {$first_pair_slot + [llength $west_paired]}]
set highest [expr {$pin_start + ($slot_count - 1) * $pin_pitch}]
puts [format "flow: %d west and %d east pins in %d slots, highest at %.2f um of %.2f" \
  [llength $west] [llength $east] $slot_count $highest $die_height]
if {$highest > $die_height / 3.0} {
  error "flow: pins reach beyond the southern third"
}

proc slot_y {slot} {
  return [expr {$::pin_start + $slot * $::pin_pitch}]
}

set slot 0
foreach name $west_single {
  place_pin -pin_name $name -layer $pin_layer -location [list 0 [slot_y $slot]] -force_to_die_boundary
  incr slot
}
set slot 0
foreach name $east_single {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_width [slot_y $slot]] -force_to_die_boundary
  incr slot
}
set slot $first_pair_slot
foreach name $west_paired {
  set y [slot_y $slot]
  place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [dict get $partner $name] -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
  incr slot
}

save_design 3_pins
