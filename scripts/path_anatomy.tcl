# Anatomy of the worst setup paths into a group of registers

source flow/common.tcl
source flow/scan.tcl
source flow/top/clock.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl
set timing_corners {slow fast}
set stage [flow_env ANATOMY_STAGE final]
set clock_tree_built [expr {![regexp {^[1-8]_} $stage]}]
set endpoints [flow_env ANATOMY_TO "*partial_low*"]
set path_count [flow_env ANATOMY_PATHS 5]
set report_name [flow_env ANATOMY_REPORT $results_dir/reports/anatomy.rpt]

# Load the stage with its own extraction, or its global routes where it has none
read_libraries
read_db $results_dir/$stage.odb
set_layer_parasitics
set_layers
estimate_parasitics -placement
read_constraints
set spef $results_dir/[expr {$stage eq "final" ? "final" : $stage}].spef
if {[file exists $spef]} {
  read_corner_spef $spef $timing_corners
  set parasitics "extracted ($spef)"
} else {
  global_route {*}[flow_env FLOW_GLOBAL_ROUTE_OPTIONS ""]
  estimate_parasitics -global_routing
  set parasitics "global routes"
}
read_constraints

set report [open $report_name w]
puts $report "stage $stage, parasitics $parasitics, endpoints $endpoints"

# List the macros, against which the path's cells are placed
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# Name each macro that both L-shaped routes between two points run into
proc segment_meets {macro x0 y0 x1 y1} {
  lassign $macro name left bottom right top
  return [expr {max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top}]
}

proc macro_between {x0 y0 x1 y1} {
  set crossed {}
  foreach macro $::macros {
    set first [expr {[segment_meets $macro $x0 $y0 $x1 $y0] || [segment_meets $macro $x1 $y0 $x1 $y1]}]
    set second [expr {[segment_meets $macro $x0 $y0 $x0 $y1] || [segment_meets $macro $x0 $y1 $x1 $y1]}]
    if {$first && $second} {
      lappend crossed [regsub -all {\\} [lindex $macro 0] {}]
    }
  }
  return $crossed
}

proc pin_place {pin} {
  set name [get_full_name $pin]
  set instance [get_property $pin instance]
  if {$instance eq ""} {
    return [list $name port "" ""]
  }
  set inst [[ord::get_db_block] findInst [get_full_name $instance]]
  if {$inst eq "NULL"} {
    return [list $name hier "" ""]
  }
  set box [$inst getBBox]
  return [list $name [[$inst getMaster] getName] \
    [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]]}] \
    [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]]
}

# Write each path with its cells' places, the distance between them and any macro that lies between
set paths [find_timing_paths -path_delay max -to [get_pins -hierarchical $endpoints] \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $report ""
  puts $report [format "path %s -> %s, slack %.3f ns" $start $end $slack]
  set points [get_property $path_end points]
  set previous ""
  set cells 0
  set wire 0.0
  set last_arrival 0.0
  puts $report [format "%-62s %-18s %8s %8s %7s %7s  %s" pin cell x y step arrival between]
  foreach point $points {
    set pin [$point pin]
    lassign [pin_place $pin] name cell x y
    set arrival [$point arrival]
    set step ""
    set between ""
    if {$x ne "" && $previous ne ""} {
      lassign $previous px py
      set step [format %.1f [expr {abs($x - $px) + abs($y - $py)}]]
      set wire [expr {$wire + $step}]
      set between [join [macro_between $px $py $x $y] ,]
    }
    if {$x ne ""} {
      set previous [list $x $y]
    }
    if {[sta::Pin_is_driver $pin] || [get_property $pin direction] eq "output"} {
      incr cells
    }
    puts $report [format "%-62s %-18s %8s %8s %7s %7.3f  %s" $name $cell \
      [expr {$x eq "" ? "" : [format %.1f $x]}] [expr {$y eq "" ? "" : [format %.1f $y]}] $step \
      [expr {[sta::time_sta_ui $arrival]}] $between]
  }
  puts $report [format "cells on the path %d, wire between cells %.0f um" $cells $wire]
}

# Clock arrival at the ends of the worst path at both corners
set worst [lindex $paths 0]
set launch_pin [get_pins -of_objects [get_cells -of_objects [get_property $worst startpoint]] -filter "is_clock"]
set capture_pin [get_pins -of_objects [get_cells -of_objects [get_property $worst endpoint]] -filter "is_clock"]
proc clock_arrival_at {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_fast \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "flow: no rising clk_fast arrival at [get_full_name $pin]"
  }
  return "$early:$late"
}
foreach corner {slow fast} {
  puts $report [format "clock arrival at the %s corner, early:late: launch %s %s ns, capture %s %s ns" $corner \
    [get_full_name $launch_pin] [clock_arrival_at $launch_pin $corner] \
    [get_full_name $capture_pin] [clock_arrival_at $capture_pin $corner]]
}
puts $report ""
puts $report "macros:"
foreach macro $macros {
  puts $report [format "  %-60s %8.1f %8.1f %8.1f %8.1f" {*}$macro]
}
close $report
puts "flow: anatomy of [llength $paths] paths into $endpoints in $report_name, worst [format %.3f [get_property $worst slack]] ns"
