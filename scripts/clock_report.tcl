# Clock insertion, skew and the hand-off report

set load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]
set report_kind [setting CLOCK_REPORT clocks]
if {$report_kind ni {clocks handoff}} {
  error "timing: unknown report $report_kind"
}
set mode $::env(SIGNOFF_MODE)
if {$report_kind eq "handoff" && $mode ne "func"} {
  error "timing: the hand-off groups are of the functional mode, not $mode"
}

# Caps on the late insertion delay and skew limits, in ns
set top_cap 3.0
set partition_cap 4.6
set level_skew_limit 0.6
set hierarchy_skew_limit 0.8

# Measure every sink: the late rising clock arrival at each register and memory clock pin,
# counted from the clock's rising edge. Clock gates are part of the tree. Until the top has its
# tree, its own sinks are ideal and count as 0.
set insertion [dict create]
set sink_of_instance [dict create]
set by_level [dict create]
set by_clock [dict create]
set pins_of_clock [dict create]
set without_clock {}
set several_clocks {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set pin_clocks [get_property $pin clocks]
  set name [get_full_name $pin]
  if {[llength $pin_clocks] == 0} {
    lappend without_clock $name
    continue
  }
  if {[llength $pin_clocks] > 1} {
    lappend several_clocks $name
    continue
  }
  set clock [lindex $pin_clocks 0]
  set clock_name [get_name $clock]
  set level top
  set instance [get_full_name [$pin instance]]
  set first [lindex [split $instance /] 0]
  if {$first in $partitions} {
    set level $first
  }
  if {$level eq "top" && !$top_tree} {
    set delay 0.0
  } else {
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set delay [expr {[get_property $pin arrival_max_rise] - $edge}]
  }
  dict set insertion $name $delay
  dict lappend sink_of_instance $instance $name
  dict lappend by_level [list $clock_name $level] $delay
  dict lappend by_clock $clock_name [list $level $delay]
  dict lappend pins_of_clock $clock_name $pin
}
puts "timing: [dict size $insertion] clock sinks measured"
foreach {names text} [list $without_clock "reached by no clock" $several_clocks "reached by several clocks"] {
  if {[llength $names] > 0} {
    puts "timing: [llength $names] clock pins $text, such as [lrange $names 0 2]"
  }
}

proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}]]
}

set top_clocks [expr {$top_tree ? "propagated" : "ideal"}]
set top_parasitics [expr {$top_spef ne "" ? "extracted" : "none"}]
set basis "top clocks $top_clocks, top parasitics $top_parasitics"

if {$report_kind eq "clocks"} {
  # Judge insertion and skew within each level. In shift the dividers pass every fast edge, so
  # clk_fast reaches the partition sinks through the bypassed quarter gate and the caps of each
  # level still apply.
  set report_file $output_dir/clocks_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner.rpt
  set report [open $report_file w]
  puts $report "clock insertion delay and skew, mode $mode, corner $corner, $basis"
  puts $report [format "%-12s %-13s %6s %8s %8s %8s %8s %6s %6s  %s" clock level sinks min max mean skew cap limit state]
  set misses 0
  foreach key [lsort [dict keys $by_level]] {
    lassign $key clock_name level
    lassign [statistics [dict get $by_level $key]] count low high mean skew
    set cap [expr {$level eq "top" ? $top_cap : $partition_cap}]
    set state met
    if {$level eq "top" && !$top_tree} {
      set state ideal
    } elseif {$high > $cap || $skew > $level_skew_limit} {
      set state MISS
      incr misses
    }
    set line [format "%-12s %-13s %6d %8.3f %8.3f %8.3f %8.3f %6.1f %6.1f  %s" \
      $clock_name $level $count $low $high $mean $skew $cap $level_skew_limit $state]
    puts $report $line
    puts "timing: $line"
  }

  # Judge the skew of each clock over every level that it reaches
  foreach clock_name [lsort [dict keys $by_clock]] {
    set entries [dict get $by_clock $clock_name]
    set levels [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    lassign [statistics [lmap entry $entries {lindex $entry 1}]] count low high mean skew
    set state met
    if {"top" in $levels && !$top_tree} {
      set state ideal
    } elseif {$skew > $hierarchy_skew_limit} {
      set state MISS
      incr misses
    }
    set line [format "%-12s %-13s %6d %8.3f %8.3f %8.3f %8.3f %6s %6.1f  %s over %s" \
      $clock_name "all levels" $count $low $high $mean $skew - $hierarchy_skew_limit $state [join $levels ", "]]
    puts $report $line
    puts "timing: $line"
  }

  # Show the spread over every sink of each clock port, divided clocks included. The top's fast
  # and half sinks and the partitions' quarter sinks meet on every path between the levels.
  foreach {port members} {clk {clk_fast clk_half clk_quarter} clk_reg {clk_reg}} {
    set values {}
    set levels {}
    foreach clock_name $members {
      if {![dict exists $by_clock $clock_name]} {
        continue
      }
      foreach entry [dict get $by_clock $clock_name] {
        lappend levels [lindex $entry 0]
        lappend values [lindex $entry 1]
      }
    }
    lassign [statistics $values] count low high mean skew
    set line [format "%-12s %-13s %6d %8.3f %8.3f %8.3f %8.3f %6s %6s  %s over %s" \
      "port $port" "all levels" $count $low $high $mean $skew - - shown [join [lsort -unique $levels] ", "]]
    puts $report $line
    puts "timing: $line"
  }

  # Add the worst slack of each check over every path of the mode
  foreach delay {max min} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set role [$path_end check_role]
      if {[string match *recovery* $role]} {
        set check recovery
      } elseif {[string match *removal* $role]} {
        set check removal
      } else {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
      }
      set slack [get_property $path_end slack]
      if {![info exists worst_slack($check)] || $slack < [lindex $worst_slack($check) 0]} {
        set worst_slack($check) [list $slack [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  foreach check {setup hold recovery removal} {
    if {![info exists worst_slack($check)]} {
      continue
    }
    lassign $worst_slack($check) slack endpoint
    set state [expr {$slack < 0 ? "MISS" : "met"}]
    if {$slack < 0} {
      incr misses
    }
    set line [format "slack %-8s %9.3f  %s %s" $check $slack $state $endpoint]
    puts $report $line
    puts "timing: $line"
  }
  close $report
  puts "timing: table in $report_file"
  if {$misses > 0} {
    puts "timing: FAIL, $misses clock figures miss in $mode at the $corner corner"
    exit 1
  }
  if {[llength $estimate] > 0} {
    puts "timing: ESTIMATE, every judged figure is met at the $corner corner on [join $estimate { and }], which is no pass"
    exit 1
  }
  puts "timing: PASS, every clock within its caps and every slack met in $mode at the $corner corner"
  exit 0
}

# Clock pin of the register or memory that owns a path's start or end pin
proc sink_of {pin} {
  set instance [get_full_name [$pin instance]]
  if {![dict exists $::sink_of_instance $instance]} {
    return ""
  }
  set sinks [dict get $::sink_of_instance $instance]
  if {[llength $sinks] == 1} {
    return [lindex $sinks 0]
  }
  # Take the memory port's own clock (A_ or B_)
  set port [string range [get_name $pin] 0 1]
  foreach sink $sinks {
    if {[string range [lindex [split $sink /] end] 0 1] eq $port} {
      return $sink
    }
  }
  return [lindex $sinks 0]
}

# Hand-off groups: register to register paths between the fast clock and its divided clocks.
# Paths to ports belong to the levels' port budgets and are left out.
set groups {
  clk_fast clk_half 2:1
  clk_half clk_fast 2:1
  clk_half clk_quarter 2:1
  clk_quarter clk_half 2:1
  clk_fast clk_quarter 4:1
  clk_quarter clk_fast 4:1
}
set table_file $output_dir/handoff_$corner.csv
set table [open $table_file w]
puts $table [join {
  corner launch capture ratio endpoints launch_min_ns launch_max_ns capture_min_ns capture_max_ns
  skew_min_ns skew_max_ns setup_ns hold_ns recovery_ns removal_ns top_clocks top_parasitics
} ,]
set misses 0
set written 0
foreach {launch capture ratio} $groups {
  set launch_pins [dict get $pins_of_clock $launch]
  set worst [dict create]
  set launch_delays {}
  set capture_delays {}
  set skews {}
  set endpoints 0
  foreach delay {max min} {
    set path_ends [find_timing_paths -path_delay $delay -from $launch_pins -to [get_clocks $capture] \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $path_ends {
      if {[$path_end is_output_delay]} {
        continue
      }
      if {$delay eq "max"} {
        incr endpoints
      }
      set role [$path_end check_role]
      if {[string match *recovery* $role]} {
        set check recovery
      } elseif {[string match *removal* $role]} {
        set check removal
      } else {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
      }
      set slack [get_property $path_end slack]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
      set launch_sink [sink_of [get_property $path_end startpoint]]
      set capture_sink [sink_of [get_property $path_end endpoint]]
      if {$launch_sink ne "" && $capture_sink ne ""} {
        set launch_delay [dict get $insertion $launch_sink]
        set capture_delay [dict get $insertion $capture_sink]
        lappend launch_delays $launch_delay
        lappend capture_delays $capture_delay
        lappend skews [expr {$capture_delay - $launch_delay}]
      }
    }
  }
  if {[dict size $worst] == 0} {
    puts "timing: $launch to $capture ($ratio) has no paths"
    continue
  }
  set fields [list $corner $launch $capture $ratio $endpoints]
  foreach values [list $launch_delays $capture_delays $skews] {
    if {[llength $values] == 0} {
      lappend fields "" ""
      continue
    }
    lappend fields [format %.3f [tcl::mathfunc::min {*}$values]] [format %.3f [tcl::mathfunc::max {*}$values]]
  }
  foreach check {setup hold recovery removal} {
    if {[dict exists $worst $check]} {
      set slack [dict get $worst $check]
      lappend fields [format %.3f $slack]
      if {$slack < 0} {
        incr misses
      }
    } else {
      lappend fields ""
    }
  }
  puts $table [join [concat $fields [list $top_clocks $top_parasitics]] ,]
  incr written
  lassign [lmap field $fields {if {$field eq ""} {string cat -} else {set field}}] - - - - - launch_low launch_high capture_low capture_high skew_low skew_high setup hold recovery removal
  puts "timing: $launch to $capture ($ratio), $endpoints endpoints, launch $launch_low to $launch_high ns,\
    capture $capture_low to $capture_high ns, skew $skew_low to $skew_high ns"
  puts "timing: $launch to $capture ($ratio), slack setup $setup, hold $hold, recovery $recovery, removal $removal"
}
close $table
puts "timing: $written groups in $table_file"
if {$misses > 0} {
  puts "timing: FAIL, $misses hand-off slacks miss at the $corner corner"
  exit 1
}
if {[llength $estimate] > 0} {
  puts "timing: ESTIMATE, every hand-off slack met at the $corner corner on [join $estimate { and }], which is no pass"
  exit 1
}
puts "timing: PASS, every hand-off slack met at the $corner corner"
