# Slack table of a top session

# Worst slack of each check among the paths that the arguments select. With inside set, only paths
# that end inside a partition count, so every endpoint's worst path is searched.
proc worst_paths {delay arguments {inside 0}} {
  set count [expr {$inside ? 1000000 : 1}]
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay {*}$arguments -group_path_count $count -endpoint_path_count 1] {
    set end [get_full_name [get_property $path_end endpoint]]
    if {$inside && [lindex [split $end /] 0] ni $::partitions} {
      continue
    }
    set role [$path_end check_role]
    if {[string match *recovery* $role]} {
      set check recovery
    } elseif {[string match *removal* $role]} {
      set check removal
    } elseif {$delay eq "max"} {
      set check setup
    } else {
      set check hold
    }
    set slack [get_property $path_end slack]
    if {![dict exists $found $check] || $slack < [lindex [dict get $found $check] 0]} {
      dict set found $check [list $slack [get_full_name [get_property $path_end startpoint]] $end]
    }
  }
  return $found
}

# Rows of one class of port paths, each with the options that select its worst path again. A class
# without a setup or a hold path can't be judged, and fails.
proc port_rows {class arguments {inside 0}} {
  set found [dict create]
  foreach delay {max min} {
    dict for {check worst} [worst_paths $delay $arguments $inside] {
      set options [concat -path_delay $delay $arguments [list -to [sta::find_pin [lindex $worst 2]]]]
      dict set found $check [list $check partition $class {*}$worst $options]
    }
  }
  if {![dict exists $found setup] || ![dict exists $found hold]} {
    puts "timing: FAIL, no setup or no hold path in the $class class"
    exit 1
  }
  set rows {}
  foreach check {setup hold recovery removal} {
    if {[dict exists $found $check]} {
      lappend rows [dict get $found $check]
    }
  }
  return $rows
}

# Worst slack of each launch and capture clock pair, and of every path
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set rows {}
foreach launch $clocks {
  foreach capture $clocks {
    foreach delay {max min} {
      dict for {check worst} [worst_paths $delay [list -from [get_clocks $launch] -to [get_clocks $capture]]] {
        lappend rows [list $check $launch $capture {*}$worst]
      }
    }
  }
}
foreach delay {max min} {
  dict for {check worst} [worst_paths $delay {}] {
    lappend rows [list $check every every {*}$worst]
  }
}

# Worst slack into the partitions and out of them. A path between two partitions is both.
puts "timing: [llength $into_pins] partition pins for paths in, [llength $out_pins] for paths out"
set into_paths [list $into_option $into_pins]
set out_paths [list -through $out_pins]
set crossings [port_rows into $into_paths $into_inside]
lappend crossings {*}[port_rows out $out_paths]

# Write the worst path of every pair and port class that misses
set paths_file $output_dir/${table_name}_$::env(SIGNOFF_MODE)_${corner}_paths.rpt
set paths [open $paths_file w]
close $paths
proc write_missing_paths {rows file} {
  foreach row $rows {
    lassign $row check launch capture slack start end options
    if {$slack >= 0 || $launch eq "every"} {
      continue
    }
    if {$launch eq "partition"} {
      report_checks {*}$options -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $file
    } else {
      set delay [expr {$check in {setup recovery} ? "max" : "min"}]
      report_checks -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
        -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $file
    }
  }
}
write_missing_paths [concat $rows $crossings] $paths_file

# Worst slack of the rest, with every path through a partition pin left out. It comes last, since the
# exceptions stay in the session. A view's scan_en is held constant in both modes and ends no path,
# so its warning is left out.
suppress_msg 1551
set_false_path {*}$into_paths
set_false_path {*}$out_paths
unsuppress_msg 1551
set rest [port_rows rest {}]
write_missing_paths $rest $paths_file
lappend crossings {*}$rest

# Report and judge every row, the port classes after the clock pairs
set report_file $output_dir/${table_name}_$::env(SIGNOFF_MODE)_$corner.rpt
set report [open $report_file w]
puts $report $title
puts $report [format "%-8s %-12s %-12s %9s  %s" check launch capture slack "worst path"]
set misses 0
foreach row [concat [lsort -index 3 -real $rows] $crossings] {
  lassign $row check launch capture slack start end
  set state [expr {$slack < 0 ? "MISS" : "met"}]
  if {$slack < 0} {
    incr misses
  }
  set line [format "%-8s %-12s %-12s %9.3f  %-4s %s -> %s" $check $launch $capture $slack $state $start $end]
  puts $report $line
  puts "timing: $line"
}
close $report
puts "timing: table in $report_file, failing paths in $paths_file"

set checks [expr {[llength $rows] + [llength $crossings]}]
if {$misses > 0} {
  puts "timing: FAIL, $misses of $checks checks miss at the $corner corner"
  exit 1
}
if {[llength $estimate] > 0} {
  puts "timing: ESTIMATE, $checks checks met at the $corner corner on [join $estimate { and }], which is no pass"
  exit 1
}
puts "timing: PASS, $checks checks met at the $corner corner"
