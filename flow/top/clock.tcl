# Top clock tree procedures

# Take the SRAMs' clock pins off their clock nets, and return each with the net it was on. The
# partitions stay on the quarter clock, where the tree counts their own tree's delay.
proc detach_sram_clocks {} {
  set detached {}
  foreach master $::macro_masters {
    foreach inst [instances_of $master] {
      foreach pin $::macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        $iterm disconnect
        lappend detached [list $iterm [$net getName]]
      }
    }
  }
  return $detached
}

# Leaf nets of the tree below a clock net, walked through buffers and inverters alone: an even
# number of inversions from the root, loading register clock pins alone, with room for one more
proc tree_leaf_nets {root max_loads} {
  set leaves {}
  set seen [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [is_buffer_master $master]} {
        set odd [get_property [lindex [get_lib_cells */[$master getName]] 0] is_inverter]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ $odd}]]
          }
        }
        incr others
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && \
          [$master getName] ne $::clock_gate_master} {
        incr registers
      } else {
        incr others
      }
    }
    if {!$inverted && $registers > 0 && $others == 0 && $registers < $max_loads && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each detached SRAM clock pin on the nearest leaf of the tree below the net that it was on,
# so that a fast SRAM never lands on a half leaf or the other way round
proc attach_sram_clocks {detached max_loads} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [tree_leaf_nets [$block findNet $root_name] $max_loads] {
      if {[llength [$net getITerms]] - 1 >= $max_loads} {
        continue
      }
      lassign [inst_center [[net_driver $net] getInst]] driver_x driver_y
      set span [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $span < $best_span} {
        set best $net
        set best_span $span
      }
    }
    if {$best eq ""} {
      error "flow: no leaf under $root_name has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "flow: %s/%s on %s under %s, driver %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$best getName] $root_name [microns $best_span]]
  }
}

# Build the quarter clock's trunk to the partitions by hand. Repeaters run from the gate to a fork
# at the east end of the center channel, which feeds one leaf buffer beside each column's pair of
# clock pins. The tree builder balanced these four pins by its own wire model and left them
# 0.7 ns apart.
proc build_partition_trunk {gate_pin cell spacing leaf_offset} {
  set block [ord::get_db_block]
  set gate [$block findInst [lindex [split $gate_pin /] 0]]
  set gate_iterm [$gate findITerm [lindex [split $gate_pin /] 1]]
  set root [$gate_iterm getNet]

  # Pair the partition clock pins by column
  set pins {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list [microns $x] [microns $y] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set pins [lsort -real -index 0 $pins]
  set fork_x [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]] + $leaf_offset}]
  set fork_y [mean [lmap pin $pins {lindex $pin 1}]]

  # Leaf buffers for each column, then the fork. A buffer inserted on the gate's net takes over
  # its loads, so each next one goes in nearer the gate.
  set trunk {}
  foreach pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set x [expr {[mean [lmap pin $pair {lindex $pin 0}]] + $leaf_offset}]
    lappend trunk [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap pin $pair {lindex $pin 2}]] \
      -location [list $x $fork_y] -buffer_name quarter_leaf -net_name quarter_leaf]
  }
  lappend trunk [insert_buffer -buffer_cell $cell -net [[$gate_iterm getNet] getName] \
    -location [list $fork_x $fork_y] -buffer_name quarter_fork -net_name quarter_fork]

  # Repeaters from the fork back to the gate, the last beside the gate, whose own cell is weak
  lassign [inst_center $gate] gate_x gate_y
  set gate_x [microns $gate_x]
  set gate_y [microns $gate_y]
  set length [expr {abs($gate_x - $fork_x) + abs($gate_y - $fork_y)}]
  set count [expr {int(ceil($length / $spacing))}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / $count}]
    set x [expr {$fork_x + ($gate_x - $fork_x) * $share}]
    set y [expr {$fork_y + ($gate_y - $fork_y) * $share}]
    lappend trunk [insert_buffer -buffer_cell $cell -net [[$gate_iterm getNet] getName] -location [list $x $y] \
      -buffer_name quarter_trunk -net_name quarter_trunk]
  }
  puts [format "flow: quarter trunk of %d %s over %.0f um, fork at (%.1f, %.1f)" [llength $trunk] $cell \
    $length $fork_x $fork_y]
  return [lmap inst $trunk {get_full_name $inst}]
}

# Clock both columns' pins alike: take out a delay buffer ahead of the later column's leaf, or
# put one ahead of the earlier column's
proc equalize_partition_columns {leaves cell corner tolerance {estimate -placement}} {
  set block [ord::get_db_block]
  set scene [corner_scene $corner]
  set inserted {}
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics $estimate
    set times {}
    foreach leaf $leaves {
      set values {}
      foreach iterm [[[[$block findInst $leaf] findITerm X] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend values [rise_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]
        }
      }
      lappend times [mean $values]
    }
    set gap [expr {[lindex $times 0] - [lindex $times 1]}]
    puts [format "flow: %s partition columns at %.3f and %.3f ns" $corner {*}$times]
    if {abs($gap) < $tolerance} {
      break
    }
    set early [lindex $leaves [expr {$gap > 0 ? 1 : 0}]]
    set late [lindex $leaves [expr {$gap > 0 ? 0 : 1}]]
    set late_driver [net_driver [[[$block findInst $late] findITerm A] getNet]]
    if {$late_driver ne "" && [string match quarter_delay* [[$late_driver getInst] getName]]} {
      set name [[$late_driver getInst] getName]
      bypass_buffer $name
      set inserted [lsearch -all -inline -not -exact $inserted $name]
      continue
    }
    release_cell $early
    lappend inserted [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $early/A] \
      -buffer_name quarter_delay -net_name quarter_delay]]
  }
  return $inserted
}

# Mean delay of the partition's own tree at a clock pin slew, midway between the shortest and the
# longest path that its timing view gives
proc partition_tree_delay {view slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $type]
    if {![regexp $pattern $text -> template values]} {
      error "flow: $view has no $type"
    }
    regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
    lappend delays [interpolate [split $index ,] [split $values ,] $slew]
  }
  return [mean $delays]
}

proc interpolate {xs ys x} {
  if {$x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    if {$x <= $x1 || $i == [llength $xs] - 1} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set y0 [lindex $ys [expr {$i - 1}]]
      set y1 [lindex $ys $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# Mean rising clock arrival at the top's own registers: no macro, clock gate or register clock sink
proc top_register_arrival {scene} {
  set skipped [lmap pin [all_registers -clock clk_reg -clock_pins] {get_full_name $pin}]
  set values {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::clock_gate_master || \
        [get_full_name $pin] in $skipped} {
      continue
    }
    set time [rise_arrival $pin $scene]
    if {$time ne ""} {
      lappend values $time
    }
  }
  return [mean $values]
}

# Mean arrival at the partitions' registers: their clock pins plus their own tree
proc partition_register_arrival {scene view} {
  set values {}
  foreach inst [instances_of $::partition_master] {
    set pin [get_pins [$inst getName]/clk]
    lappend values [expr {[rise_arrival $pin $scene] + [partition_tree_delay $view [get_property $pin slew_max]]}]
  }
  return [mean $values]
}

# The session's scene for a corner: its own name with several corners, else the only one
proc corner_scene {corner} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  return [expr {$corner in $scenes ? $corner : [lindex $scenes 0]}]
}

proc partition_view {corner} {
  return $::partition_views/${::partition_master}_$corner.lib
}

# Delay the top's tree or the quarter gate with buffers at the root, one at a time, until the
# partitions' registers are clocked the given lag after the top's at the corner. Where the top
# is late, a delay buffer of its own goes first.
proc balance_partition_clock {quarter_clock_pin corner lag cell tolerance {estimate -placement}} {
  set block [ord::get_db_block]
  set scene [corner_scene $corner]
  set port_net [[$block findBTerm [lindex [clock_ports] 0]] getNet]
  set inserted {}
  set previous ""
  set settle 0
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics $estimate
    set top [top_register_arrival $scene]
    set partition [partition_register_arrival $scene [partition_view $corner]]
    set gap [expr {$partition - $top}]
    puts [format "flow: %s top registers at %.3f ns, partition registers at %.3f, lag %.3f" $corner $top \
      $partition $gap]

    # One buffer at the root moves the lag by up to 0.16 ns, more than the window is wide, so the
    # lag can fall between two settings. Once a step has crossed the target, keep the nearer one.
    set crossed [expr {$previous ne "" && ($gap - $lag) * ($previous - $lag) < 0}]
    if {$crossed && abs($gap - $lag) > abs($previous - $lag) && !$settle} {
      set settle 1
    } elseif {abs($gap - $lag) < $tolerance || $settle || $crossed} {
      set kept [lmap name $inserted {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
      if {abs($gap - $lag) >= $tolerance} {
        puts [format "flow: lag %.3f ns, the nearest of one buffer's steps to %.3f" $gap $lag]
      }
      puts "flow: [llength $kept] clock delay buffers"
      return $kept
    }
    set previous $gap

    # Take every root load but the quarter gate, or the quarter gate alone
    set top_loads {}
    set quarter_loads {}
    foreach iterm [$port_net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        continue
      } elseif {$name eq $quarter_clock_pin} {
        lappend quarter_loads [get_pins $name]
      } else {
        lappend top_loads [get_pins $name]
      }
    }
    set first [[lindex $top_loads 0] instance]
    if {$gap < $lag && [llength $top_loads] == 1 && [string match clock_delay* [get_full_name $first]]} {
      bypass_buffer [get_full_name $first]
      continue
    }

    # Take out a delay buffer ahead of the quarter gate before delaying the rest. Once an earlier
    # round has put the gate behind one, every root load leads to the partitions too, and the 4-tap
    # top's routing stage delayed both sides for 40 rounds.
    if {$gap > $lag && [llength $quarter_loads] == 0} {
      set head [quarter_branch_head $quarter_clock_pin $port_net]
      if {$head ne ""} {
        bypass_buffer $head
        continue
      }
    }
    set loads [expr {$gap > $lag ? $top_loads : $quarter_loads}]

    # Delay the quarter gate's branch at its head once an earlier round has put the gate behind a
    # delay buffer, which leaves the gate no root load of its own
    if {[llength $loads] == 0 && $gap < $lag} {
      set head [quarter_branch_head $quarter_clock_pin $port_net]
      if {$head ne ""} {
        set loads [list [get_pins $head/A]]
      }
    }
    if {[llength $loads] == 0} {
      error "flow: no root load to delay, lag [format %.3f $gap] ns"
    }
    foreach load $loads {
      release_cell [get_full_name [$load instance]]
    }
    lappend inserted [get_full_name [insert_buffer -buffer_cell $cell -load_pins $loads -load_pins_on_diff_nets \
      -buffer_name clock_delay -net_name clock_delay]]
  }
  error "flow: partition clock lag not reached"
}

# The delay buffer on the clock port's net whose chain of delay buffers leads to the quarter gate,
# or empty
proc quarter_branch_head {quarter_clock_pin port_net} {
  set block [ord::get_db_block]
  set gate [$block findInst [string range $quarter_clock_pin 0 [expr {[string last / $quarter_clock_pin] - 1}]]]
  set net [[$gate findITerm [file tail $quarter_clock_pin]] getNet]
  set head ""
  while {$net ne "NULL" && [$net getName] ne [$port_net getName]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay* [[$driver getInst] getName]]} {
      return ""
    }
    set head [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $head
}

# Mean rising clock arrival at the registers of one clock
proc clock_register_arrival {clock scene} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [rise_arrival $pin $scene]
    if {$time ne ""} {
      lappend values $time
    }
  }
  return [mean $values]
}

# Delay a clock port's own tree with buffers at its root, or take out those put there before,
# until its registers are clocked with the top's others at the corner. In shift both clocks come
# from the tester, and the register bridge's crossings then keep their hold checks.
proc align_port_clock {port clock corner cell tolerance {estimate -placement}} {
  set block [ord::get_db_block]
  set scene [corner_scene $corner]
  set inserted {}
  set previous ""
  set settle 0
  estimate_parasitics $estimate
  set top [top_register_arrival $scene]
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics $estimate
    set own [clock_register_arrival $clock $scene]
    set gap [expr {$top - $own}]
    puts [format "flow: %s %s registers at %.3f ns, the others at %.3f" $corner $clock $own $top]

    # A buffer moves these registers by about as much as the window is wide, and a gap just
    # outside it on both sides took the same buffer in and out for every round. Once a step has
    # crossed the target, keep the nearer setting.
    set crossed [expr {$previous ne "" && $gap * $previous < 0}]
    if {$crossed && abs($gap) > abs($previous) && !$settle} {
      set settle 1
    } elseif {abs($gap) < $tolerance || $settle || $crossed} {
      if {abs($gap) >= $tolerance} {
        puts [format "flow: %s registers %.3f ns from the others, the nearest of one buffer's steps" $clock $gap]
      }
      break
    }
    set previous $gap
    set port_net [[$block findBTerm $port] getNet]
    set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set first [[lindex $loads 0] getInst]
    if {$gap < 0} {
      if {[llength $loads] != 1 || ![string match ${port}_delay* [$first getName]]} {
        break
      }
      bypass_buffer [$first getName]
      continue
    }
    foreach iterm $loads {
      release_cell [[$iterm getInst] getName]
    }
    lappend inserted [get_full_name [insert_buffer -buffer_cell $cell \
      -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      -load_pins_on_diff_nets -buffer_name ${port}_delay -net_name ${port}_delay]]
  }
  set inserted [lmap name $inserted {expr {[$block findInst $name] eq "NULL" ? [continue] : $name}}]
  puts "flow: [llength $inserted] $port delay buffers"
  return $inserted
}

# Latency of the top's registers and the partitions' clock pins and registers at each corner
proc report_partition_clock {stage} {
  set report [open [report_file $stage partition_clock] w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set corner [expr {$scene eq "default" ? [lindex $::timing_corners 0] : $scene}]
    set pins {}
    foreach inst [instances_of $::partition_master] {
      lappend pins [rise_arrival [get_pins [$inst getName]/clk] $scene]
    }
    set top [top_register_arrival $scene]
    set partition [partition_register_arrival $scene [partition_view $corner]]
    set line [format "%-5s top registers %.3f ns, partition pins %.3f to %.3f (spread %.3f), partition registers %.3f, lag %.3f" \
      $corner $top [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
      [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $partition [expr {$partition - $top}]]
    puts $report $line
    puts "flow: $line"
  }
  close $report
}

# Let a kept cell and its nets change again
proc release_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  unset_dont_touch [get_cells $name]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# Take a delay buffer out of a clock path, its loads going back on its input net, and keep what
# was kept. remove_buffers leaves the clock's buffers alone.
proc bypass_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set kept_net [$input isDoNotTouch]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm [[$iterm getInst] isDoNotTouch]
    }
  }
  release_cell $name
  foreach {iterm kept} $loads {
    unset_dont_touch [get_cells [[$iterm getInst] getName]]
    $iterm disconnect
    $iterm connect $input
    if {$kept} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {$kept_net} {
    set_dont_touch [get_nets [$input getName]]
  }
  puts "flow: $name taken out"
}

# Legalize, then keep the named cells and their nets as they stand. The repairs move cells for
# shorter wires, and moved the trunk's fork and west leaf 470 um east.
proc fix_clock_cells {names} {
  detailed_placement
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}
