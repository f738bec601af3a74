# Flat timing across the hierarchy

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "timing: $name is not set"
  }
  return $default
}

set corner [setting TIMING_CORNER]
set output_dir [setting TIMING_DIR build/timing]
set top_tree [setting TIMING_TOP_TREE 1]
set top_spef [expr {[info exists ::env(TIMING_TOP_SPEF)] ? $::env(TIMING_TOP_SPEF) : ""}]
set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]
file mkdir $output_dir

# Refuse shift before the top's tree. The partitions then take the fast clock through the divider
# gate, so their arrival would include the top's unbuffered clock net.
if {!$top_tree && $::env(SIGNOFF_MODE) ne "func"} {
  puts "timing: FAIL, the $::env(SIGNOFF_MODE) mode can't be timed before the top has its clock tree"
  exit 1
}

# Read the corner's cells and memories. The memories' fast view is at -55 C.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set memory_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set memory_corner fast_1p32V_m55C
  }
  default {
    error "timing: unknown corner $corner"
  }
}
puts "timing: corner $corner, mode $::env(SIGNOFF_MODE)"
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# Link the top with the partition netlist in every copy
read_verilog [setting TIMING_PARTITION_NETLIST]
read_verilog [setting TIMING_TOP_NETLIST]
link_design fca_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fca_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "timing: found [llength $partitions] partition instances, not 4"
}
puts "timing: linked fca_top with [llength [get_cells -hierarchical *]] instances, partitions $partitions"

# Annotate each copy and the top with their extracted parasitics, each scaled for the corner by its
# own level's factor, as each level's flow and timing views read them. The partition's copy goes in
# a folder of its own, since both files are called final.spef.
source flow/parasitics.tcl
set partition_spef [setting TIMING_PARTITION_SPEF]
file mkdir $output_dir/fca_partition
set partition_scaled [scaled_spef $partition_spef fca_partition $corner $output_dir/fca_partition]
foreach partition $partitions {
  read_spef -path $partition $partition_scaled
}
if {$top_spef ne ""} {
  read_spef [scaled_spef $top_spef fca_top $corner $output_dir]
  puts "timing: parasitics from $partition_spef in each partition, $top_spef at the top"
} else {
  puts "timing: parasitics from $partition_spef in each partition, none at the top"
}

# Delay one partition's clock by a chain of delay cells, for the bad-input runs only. Its
# registers then switch far later than their neighbours', which cross-hierarchy timing and
# skew must show.
set break_partition [expr {[info exists ::env(TIMING_BREAK_CLOCK)] ? $::env(TIMING_BREAK_CLOCK) : ""}]
if {$break_partition ne ""} {
  set break_cells [setting TIMING_BREAK_CELLS 4]
  set clock_net [get_nets $break_partition/clk]
  set loads [get_pins -of_objects $clock_net]
  set previous $clock_net
  for {set index 0} {$index < $break_cells} {incr index} {
    make_instance $break_partition/timing_break$index [get_lib_cells */sg13g2_dlygate4sd3_1]
    connect_pin $previous $break_partition/timing_break$index/A
    make_net $break_partition/timing_break_net$index
    set previous [get_nets $break_partition/timing_break_net$index]
    connect_pin $previous $break_partition/timing_break$index/X
  }
  foreach pin $loads {
    disconnect_pin $clock_net $pin
    connect_pin $previous $pin
  }
  puts "timing: bad input, $break_cells delay cells ahead of $break_partition's clock tree"
}

# Read the mode's constraints
if {$top_tree} {
  set ::clock_tree_built 1
}
read_sdc constraints/fca_top.sdc

# Propagate the clocks. Until the top has its tree, its clocks stay ideal and only the
# partitions' own trees are propagated, from the pins behind each partition's clock port.
if {$top_tree} {
  set_propagated_clock [all_clocks]
  puts "timing: clocks propagated at both levels"
} else {
  foreach partition $partitions {
    set_propagated_clock [get_pins -of_objects [get_nets $partition/clk]]
  }
  puts "timing: estimate, ideal clocks at the top, propagated inside the partitions"
}

# A run on ideal top clocks or without the top's parasitics is an estimate and never passes
set estimate {}
if {!$top_tree} {
  lappend estimate "ideal top clocks"
}
if {$top_spef eq ""} {
  lappend estimate "no top parasitics"
}

if {[info exists load_only]} {
  return
}

# Worst slack of each launch and capture clock pair, and of every path
proc worst_paths {delay arguments} {
  set found [dict create]
  foreach path_end [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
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
      dict set found $check [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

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

# Report and judge every row
set report_file $output_dir/flat_$::env(SIGNOFF_MODE)_$corner.rpt
set report [open $report_file w]
set basis [expr {$top_tree ? "propagated clocks" : "ideal top clocks"}]
set basis "$basis, [expr {$top_spef ne "" ? "top parasitics" : "no top parasitics"}]"
puts $report "flat timing, corner $corner, mode $::env(SIGNOFF_MODE), $basis"
puts $report [format "%-8s %-12s %-12s %9s  %s" check launch capture slack "worst path"]
set misses 0
foreach row [lsort -index 3 -real $rows] {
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

# Write the worst path of every pair that misses
set paths_file $output_dir/flat_$::env(SIGNOFF_MODE)_${corner}_paths.rpt
set paths [open $paths_file w]
close $paths
foreach row $rows {
  lassign $row check launch capture slack
  if {$slack < 0 && $launch ne "every"} {
    set delay [expr {$check in {setup recovery} ? "max" : "min"}]
    report_checks -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
      -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $paths_file
  }
}
puts "timing: table in $report_file, failing paths in $paths_file"

if {$misses > 0} {
  puts "timing: FAIL, $misses of [llength $rows] checks miss at the $corner corner"
  exit 1
}
if {[llength $estimate] > 0} {
  puts "timing: ESTIMATE, [llength $rows] checks met at the $corner corner on [join $estimate { and }], which is no pass"
  exit 1
}
puts "timing: PASS, [llength $rows] checks met at the $corner corner"
