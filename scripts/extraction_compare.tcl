# Flow and sign-off extraction on the worst paths

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "timing: $name is not set"
  }
  return $default
}

# Find sign-off's parasitics of the corner
set compare_run [expr {[info exists ::env(COMPARE_RUN)] ? $::env(COMPARE_RUN) : ""}]
set compare_spef [lindex [glob -nocomplain $compare_run/parasitics/$::env(TIMING_CORNER)_*.spef] 0]
if {$compare_spef eq ""} {
  puts "timing: FAIL, no $::env(TIMING_CORNER) SPEF in $compare_run/parasitics"
  exit 1
}

# Load both levels with the flow's parasitics, as flat timing does, or the partition alone on
# its own constraints, as sign-off times it
set level [setting COMPARE_LEVEL fca_top]
if {$level eq "fca_top"} {
  set load_only 1
  source scripts/flat_timing.tcl
  set flow_spef $top_spef
} elseif {$level eq "fca_partition"} {
  set corner [setting TIMING_CORNER]
  set output_dir [setting TIMING_DIR]/fca_partition
  file mkdir $output_dir
  set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  puts "timing: fca_partition alone, corner $corner, mode [setting SIGNOFF_MODE]"
  read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
  foreach memory {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty $kit_dir/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  read_verilog [setting TIMING_PARTITION_NETLIST]
  link_design fca_partition

  # Read the parasitics ahead of the constraints, whose port delays count from the registers'
  # mean clock arrival
  source flow/parasitics.tcl
  set flow_spef [setting TIMING_PARTITION_SPEF]
  read_spef [scaled_spef $flow_spef fca_partition $corner $output_dir]
  set ::clock_tree_built 1
} else {
  puts "timing: FAIL, unknown level $level"
  exit 1
}

# Read the level's constraints again after each SPEF, as sign-off reads them after its own. The
# partition's fast launch takes the quarter registers' mean arrival as a number when they are read,
# and kept from the flow's parasitics it put its worst paths 0.03 ns off sign-off's.
proc read_level_constraints {} {
  if {$::level eq "fca_top"} {
    read_sdc constraints/fca_top.sdc
    if {$::top_tree} {
      set_propagated_clock [all_clocks]
    } else {
      foreach partition $::partitions {
        set_propagated_clock [get_pins -of_objects [get_nets $partition/clk]]
      }
    }
    return
  }
  read_sdc constraints/fca_partition.sdc
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}

# Give the registers' mean clock arrival, from which the partition's port delays count
proc report_arrival {parasitics} {
  if {$::level eq "fca_partition"} {
    puts [format "timing: mean clock arrival %.4f ns on %s" [mean_clock_arrival clk_quarter] $parasitics]
  }
}
if {$level eq "fca_partition"} {
  read_level_constraints
  report_arrival "the flow's parasitics"
}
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

# Give every net that a path passes through, with the top's net behind each partition port
proc path_net_names {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    lappend names [get_full_name $net] [get_full_name [$net highest_connected_net]]
  }
  return $names
}

# Take the worst paths and their nets on the flow's parasitics
set paths {}
set path_names {}
foreach path_end [worst_paths $delay $path_count] {
  lappend path_names {*}[path_net_names $path_end]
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
proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  return $found
}

proc path_slack {start end} {
  set path_end [lindex [find_timing_paths -path_delay $::delay -from [pin_or_port $start] -to [pin_or_port $end]] 0]
  if {$path_end eq ""} {
    error "timing: no path from $start to $end"
  }
  return [get_property $path_end slack]
}
# Read the partitions' side of the port nets again after each top file, which replaces them
proc read_level_spef {spef} {
  read_spef $spef
  if {$::level eq "fca_top"} {
    foreach partition $::partitions {
      read_spef -path $partition $::partition_scaled
    }
  }
}

read_level_spef $compare_spef
read_level_constraints
puts "timing: $level parasitics from $compare_spef"
report_arrival "sign-off's parasitics"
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
read_level_spef $flow_spef
read_level_constraints
puts "timing: $level parasitics from $flow_spef, unscaled"
report_arrival "the flow's parasitics, unscaled"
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

# Write the nets of these paths for the SPEF comparison, the partitions' own apart at the top
set level_names {}
set partition_names {}
foreach name [lsort -unique $path_names] {
  if {$level eq "fca_top" && [lindex [split $name /] 0] in $partitions} {
    lappend partition_names $name
  } else {
    lappend level_names $name
  }
}
set nets_base $output_dir/extraction_$::env(SIGNOFF_MODE)_${corner}_$check
set nets_files [list ${nets_base}_nets.txt $level_names]
if {$level eq "fca_top"} {
  lappend nets_files ${nets_base}_partition_nets.txt $partition_names
}
foreach {nets_file names} $nets_files {
  set listing [open $nets_file w]
  foreach name $names {
    puts $listing $name
  }
  close $listing
  puts "timing: [llength $names] nets of the paths in $nets_file"
}
