# Top reset procedures

# Reset pins of the divider's registers
proc divider_reset_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::divider_cells [$inst getName]]} {
      set iterm [$inst findITerm $::scan_reset_pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    error "flow: no $::scan_reset_pin pin in $::divider_cells"
  }
  return $pins
}

# Output of the first cell behind a divider reset pin that is not a buffer, and the synchronizer
# stage that drives one of that cell's inputs
proc divider_reset_source {} {
  set driver [net_driver [[lindex [divider_reset_pins] 0] getNet]]
  while {$driver ne "" && [is_buffer_master [[$driver getInst] getMaster]]} {
    set driver [net_driver [[[$driver getInst] getFirstInput] getNet]]
  }
  if {$driver eq ""} {
    error "flow: nothing drives the divider's reset"
  }
  set gate [$driver getInst]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input_driver [net_driver [$iterm getNet]]
    if {$input_driver ne "" && [string match $::reset_sync_stage [[$input_driver getInst] getName]]} {
      return [list $driver [$input_driver getInst]]
    }
  }
  error "flow: [$gate getName] before the divider's reset has no input from $::reset_sync_stage"
}

# Give the divider's reset pins a branch of their own from the synchronizer's bypass mux: a buffer
# beside the divider and repeaters back to the mux, kept out of later repair. The mux then drives
# the branch and one buffer for every other load of the fast reset, whose tree the repair builds.
proc build_divider_reset {cell spacing} {
  set block [ord::get_db_block]

  # Take out the buffers that placement's repair laid on the fast reset
  lassign [divider_reset_source] output stage
  set old [lmap inst [buffers_behind [$output getNet]] {$inst getName}]
  if {[llength $old] > 0} {
    remove_buffers {*}$old
  }
  lassign [divider_reset_source] output stage
  set mux [$output getInst]
  set net [$output getNet]
  set pins [divider_reset_pins]
  foreach iterm $pins {
    if {[$iterm getNet] ne $net} {
      error "flow: [[$iterm getInst] getName] is not on the net of [$mux getName]"
    }
  }

  # Buffer at the divider's pins
  set x_values {}
  set y_values {}
  foreach iterm $pins {
    lassign [inst_center [$iterm getInst]] x y
    lappend x_values [microns $x]
    lappend y_values [microns $y]
  }
  set end_x [mean $x_values]
  set end_y [mean $y_values]
  set pin_names [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set head [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_names] -location [list $end_x $end_y] \
    -buffer_name divider_reset -net_name divider_reset]
  set branch [list [get_full_name $head]]

  # Move every other load behind a buffer of its own at the mux
  lassign [inst_center $mux] mux_x mux_y
  set mux_x [microns $mux_x]
  set mux_y [microns $mux_y]
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne [sta::sta_to_db_inst $head]} {
      lappend others [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    }
  }
  set rest none
  if {[llength $others] > 0} {
    set rest [get_full_name [insert_buffer -buffer_cell $cell -load_pins [get_pins $others] \
      -location [list $mux_x $mux_y] -buffer_name fast_reset -net_name fast_reset]]
  }

  # Repeaters from the divider back to the mux, the last beside the mux
  set length [expr {abs($mux_x - $end_x) + abs($mux_y - $end_y)}]
  set count [expr {int(ceil($length / $spacing))}]
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / $count}]
    set x [expr {$end_x + ($mux_x - $end_x) * $share}]
    set y [expr {$end_y + ($mux_y - $end_y) * $share}]
    set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [lindex $branch end]/A] -location [list $x $y] \
      -buffer_name divider_reset -net_name divider_reset]
    lappend branch [get_full_name $inst]
  }

  # Keep the branch and the mux's own net as they stand
  foreach name $branch {
    set_dont_touch [get_cells $name]
    set_dont_touch [get_nets [[[[$block findInst $name] findITerm X] getNet] getName]]
  }
  set_dont_touch [get_nets [$net getName]]
  puts [format "flow: %d pins of the divider on a branch of %d %s over %.0f um from %s, %d buffers taken out, %d loads behind %s" \
    [llength $pins] [llength $branch] $cell $length [$stage getName] [llength $old] [llength $others] $rest]
  return $branch
}

# Early and late arrival of the rising and falling edge at a pin, after the fast clock's edge
proc edge_arrivals {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(clk_fast \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late \
      fall_early fall_late]} {
    error "flow: no arrival from clk_fast at [get_full_name $pin]"
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

# Delay from the synchronizer stage's output to the divider's reset pins at each corner, shortest
# and longest over both edges. The release is the edge that recovery times, and the assertion the
# one that stops the half clock.
proc report_divider_reset {stage} {
  set pins [lmap iterm [divider_reset_pins] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set output [get_pins [[lindex [divider_reset_source] 1] getName]/Q]
  set report [open [report_file $stage divider_reset] w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    set start [edge_arrivals $output $scene]
    set delays {}
    foreach pin $pins {
      foreach arrival [edge_arrivals $pin $scene] origin $start {
        lappend delays [expr {$arrival - $origin}]
      }
    }
    set line [format "%-5s reset from %s to %d divider pins %.3f to %.3f ns" $scene [get_full_name $output] \
      [llength $pins] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays]]
    puts $report $line
    puts "flow: $line"
  }
  close $report
}
