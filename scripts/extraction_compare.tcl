# Flow and sign-off extraction on the worst paths

# Find sign-off's parasitics of the corner
set compare_run [expr {[info exists ::env(COMPARE_RUN)] ? $::env(COMPARE_RUN) : ""}]
set compare_spef [lindex [glob -nocomplain $compare_run/parasitics/$::env(TIMING_CORNER)_*.spef] 0]
if {$compare_spef eq ""} {
  puts "timing: FAIL, no $::env(TIMING_CORNER) SPEF in $compare_run/parasitics"
  exit 1
}

# Load both levels with the flow's parasitics, as flat timing does
set load_only 1
source scripts/flat_timing.tcl
set path_count [setting COMPARE_PATHS 20]
set delay [setting COMPARE_DELAY max]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set scene [sta::cmd_scene]

# Find the worst paths, one an endpoint
proc worst_paths {delay count} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set ends [lsort -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
  return [lrange $ends 0 [expr {$count - 1}]]
}

# Give the nets that a path drives, from its startpoint to its endpoint
proc path_nets {path_end} {
  set nets {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output" || ([$pin is_top_level_port] && [get_property $pin direction] eq "input")} {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} {
        continue
      }
      lappend nets [get_full_name $net] [get_full_name $pin]
    }
  }
  return $nets
}

# Take the worst paths and their nets on the flow's parasitics
set paths {}
foreach path_end [worst_paths $delay $path_count] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set nets {}
  foreach {net driver} [path_nets $path_end] {
    lappend nets [list $net $driver [[get_nets $net] capacitance $scene $delay]]
  }
  lappend paths [list $start $end [get_property $path_end slack] $nets]
}
puts "timing: [llength $paths] worst $check paths on the flow's parasitics"

# Time the same paths on sign-off's parasitics at the top, then on the flow's unscaled
proc path_slack {start end} {
  set path_end [lindex [find_timing_paths -path_delay $::delay -from [get_pins -quiet $start] -to [get_pins -quiet $end]] 0]
  if {$path_end eq ""} {
    set path_end [lindex [find_timing_paths -path_delay $::delay -from [get_ports -quiet $start] -to [get_pins -quiet $end]] 0]
  }
  if {$path_end eq ""} {
    error "timing: no path from $start to $end"
  }
  return [get_property $path_end slack]
}
read_spef $compare_spef
puts "timing: top parasitics from $compare_spef"
set signoff_slacks {}
set signoff_caps [dict create]
foreach path $paths {
  lassign $path start end flow_slack nets
  lappend signoff_slacks [path_slack $start $end]
  foreach item $nets {
    set net [lindex $item 0]
    dict set signoff_caps $net [[get_nets $net] capacitance $scene $delay]
  }
}
read_spef $top_spef
puts "timing: top parasitics from $top_spef, unscaled"
set report_file $output_dir/extraction_$::env(SIGNOFF_MODE)_${corner}_$check.csv
set report [open $report_file w]
puts $report "path,startpoint,endpoint,net,driver,flow_pf,signoff_pf,flow_unscaled_pf,flow_slack_ns,signoff_slack_ns,flow_unscaled_slack_ns"
set rank 0
foreach path $paths {
  lassign $path start end flow_slack nets
  incr rank
  set signoff_slack [lindex $signoff_slacks [expr {$rank - 1}]]
  set unscaled_slack [path_slack $start $end]
  puts [format "timing: path %2d flow %7.3f sign-off %7.3f unscaled %7.3f ns  %s -> %s" $rank $flow_slack \
    $signoff_slack $unscaled_slack $start $end]
  puts $report [format "%d,%s,%s,,,,,,%.4f,%.4f,%.4f" $rank $start $end $flow_slack $signoff_slack $unscaled_slack]
  foreach item $nets {
    lassign $item net driver flow_cap
    set unscaled_cap [[get_nets $net] capacitance $scene $delay]
    puts $report [format "%d,,,%s,%s,%.5f,%.5f,%.5f,,," $rank $net $driver [expr {$flow_cap * 1e12}] \
      [expr {[dict get $signoff_caps $net] * 1e12}] [expr {$unscaled_cap * 1e12}]]
  }
}
close $report
puts "timing: table in $report_file"
