# Layout flow procedures

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Liberty of the corners in timing_corners, the slow one alone by default
proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  set corners [expr {[info exists ::timing_corners] ? $::timing_corners : {slow}}]
  if {[llength $corners] == 1} {
    foreach lib [dict get $::liberty_by_corner $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::liberty_by_corner $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Name the corner whose mean clock arrival the constraints take in a session of several corners
proc set_arrival_corner {corner} {
  set ::arrival_corner $corner
}

# Behind a tree, the constraints count port delays from the registers' mean clock arrival
proc read_constraints {} {
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock [all_clocks] {
      if {![$clock is_virtual]} {
        set_propagated_clock $clock
      }
    }
    follow_virtual_clocks
  }
  set_layer_parasitics

  # Hold data edges to the level's own slew limit in the layout, tighter than the library's
  if {[info exists ::data_max_transition]} {
    set_max_transition $::data_max_transition [current_design]
  }
}

# A virtual clock whose latency the constraints set to a real clock's mean arrival takes that arrival
# at one corner only. With the slow and fast corners in one session, give it the fast corner's
# arrival as its early latency and the slow corner's as its late one, as sessions of one corner
# each would see it.
proc follow_virtual_clocks {} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {![info exists ::virtual_clock_follows] || "slow" ni $scenes || "fast" ni $scenes} {
    return
  }
  foreach {virtual real} $::virtual_clock_follows {
    if {[get_clocks -quiet $virtual] eq ""} {
      continue
    }
    set early [mean_clock_arrival $real fast]
    set late [mean_clock_arrival $real slow]
    set_clock_latency -source -early $early [get_clocks $virtual]
    set_clock_latency -source -late $late [get_clocks $virtual]
    puts [format "flow: %s latency %.3f ns early, %.3f ns late, after %s" $virtual $early $late $real]
  }
}

# Take the platform's wire RC, and give every cut layer the kit's own resistance. The platform's
# script sets each via a tenth of it (Via1 to Via4 2 ohm against 20), and extraction reads the
# database's value, so the extracted nets carried about half of sign-off's resistance.
proc set_layer_parasitics {} {
  source $::rc_file
  foreach {layer ohms} [kit_cut_resistance] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    set held [[[ord::get_db_tech] findLayer $layer] getResistance]
    if {abs($held - $ohms) > 1e-6 * $ohms} {
      error "flow: $layer holds $held ohm, not the kit's $ohms"
    }
  }
}

# Cut layers of the kit's technology LEF with their resistance in ohm
proc kit_cut_resistance {} {
  if {[info exists ::kit_cuts]} {
    return $::kit_cuts
  }
  set file [open $::tech_lef r]
  set lines [split [read $file] "\n"]
  close $file
  set layer ""
  set type ""
  set ::kit_cuts {}
  foreach line $lines {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set type ""
    } elseif {$layer eq ""} {
      continue
    } elseif {[regexp {^\s*TYPE\s+(\w+)} $line -> type]} {
      continue
    } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
      dict set ::kit_cuts $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  if {[dict size $::kit_cuts] == 0} {
    error "flow: no cut layer with a resistance in $::tech_lef"
  }
  return $::kit_cuts
}

# Needs the tracks that the floorplan lays
proc set_layers {} {
  set_routing_layers -signal $::signal_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

# Read the netlist, or the database that a stage left
proc load_design {{stage ""}} {
  read_libraries
  if {$stage eq ""} {
    read_verilog $::netlist
    link_design $::design
  } else {
    read_db $::results_dir/$stage.odb
  }
  if {$stage ne ""} {
    set_layer_parasitics
    set_layers
  }

  # Measure the tree on estimated wires before the constraints take its mean arrival
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    estimate_parasitics -placement
  }
  read_constraints
}

proc save_design {stage} {
  file mkdir $::results_dir
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  puts "flow: wrote $::results_dir/$stage.odb and .def"
}

proc report_file {stage kind} {
  file mkdir $::results_dir/reports
  return $::results_dir/reports/$stage.$kind.rpt
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

# The registers whose names match one of the patterns, and the logic cells in the fan-in of their
# data pins back to any register, macro or port
proc fanin_cells {patterns} {
  set block [ord::get_db_block]
  set members [dict create]
  set nets {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCE SCD} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        break
      }
    }
  }

  # Walk back through the drivers, stopping at sequential cells (those with a Q or GCLK output)
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[lsearch -regexp [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {^(Q|Q_N|GCLK)$}] >= 0} {
        continue
      }
      dict set members [$inst getName] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict values $members]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Worst and total negative slack by capturing clock, setup (max) or hold (min) over every corner
proc report_clock_slack {stage {delay max}} {
  set worst [dict create]
  set worst_end [dict create]
  set total [dict create]
  set count [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
      dict set worst_end $name [get_full_name [[$path_end vertex] pin]]
    }
    if {![dict exists $total $name]} {
      dict set total $name 0.0
    }
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
    }
  }
  set report [open [report_file $stage [expr {$delay eq "max" ? "clock_slack" : "clock_hold"}]] w]
  foreach name [lsort [dict keys $count]] {
    set line [format "%-4s %-12s endpoints %6d  worst %8.3f ns  wns %8.3f ns  tns %10.3f ns  at %s" \
      [expr {$delay eq "max" ? "setup" : "hold"}] $name \
      [dict get $count $name] [dict get $worst $name] [expr {min(0.0, [dict get $worst $name])}] \
      [dict get $total $name] [dict get $worst_end $name]]
    puts $report $line
    puts "flow: $line"
  }
  close $report
}

proc report_stage {stage} {
  report_design_area
  tee -file [report_file $stage area] {report_design_area}
  report_clock_slack $stage
  if {[info exists ::timing_corners] && [llength $::timing_corners] > 1} {
    report_clock_slack $stage min
  }
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [report_file $stage setup]
  report_checks -path_delay min -group_path_count 3 -digits 3 > [report_file $stage hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $stage electrical]
  check_setup -verbose > [report_file $stage setup_checks]
  report_clock_gating_checks $stage
  puts "flow: [llength [unbuffered_ports]] switching ports without a buffer"
}

# Setup and hold of every clock gate's enable
proc report_clock_gating_checks {stage} {
  set gates [get_cells -quiet -filter "ref_name == $::clock_gate_master" *]
  set pins {}
  foreach gate $gates {
    lappend pins [get_pins [get_full_name $gate]/GATE]
  }
  set file [report_file $stage clock_gates]
  if {[llength $pins] == 0} {
    set channel [open $file w]
    puts $channel "no $::clock_gate_master cells"
    close $channel
    return
  }
  report_checks -path_delay min_max -to $pins -group_path_count 5 -digits 3 > $file
  puts "flow: [llength $pins] clock gates, checks in $file"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# True for a port net that only a tie cell, or a buffer of one, drives
proc tied_net {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 0
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 1
  }
  set master [[$driver getInst] getMaster]
  if {[string match *tie* [$master getName]]} {
    return 1
  }
  if {[is_buffer_master $master]} {
    set input_net [[[$driver getInst] getFirstInput] getNet]
    return [expr {$input_net eq "NULL" || [tied_net $input_net]}]
  }
  return 0
}

# Ports that the constraints make clock sources, which the tree buffers
proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend ports [get_full_name $source]
      }
    }
  }
  return $ports
}

# True if a port's net already has a buffer of its own at the port. Antenna diodes don't count.
proc port_buffered {bterm} {
  set net [$bterm getNet]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    return [expr {[llength $loads] == 1 && [is_buffer_master [[[lindex $loads 0] getInst] getMaster]]}]
  }
  return [expr {$driver ne "" && [is_buffer_master [[$driver getInst] getMaster]] && [llength $loads] == 0 && \
    [llength [$net getBTerms]] == 1}]
}

# Switching ports without a buffer of their own. Tied outputs and unread inputs never switch.
proc unbuffered_ports {} {
  set clocks [clock_ports]
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clocks} {
      continue
    }
    if {([$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0) || \
        ([$bterm getIoType] eq "OUTPUT" && [tied_net $net])} {
      continue
    }
    if {![port_buffered $bterm]} {
      lappend missing $bterm
    }
  }
  return $missing
}

# Put a buffer at each switching port that has none. buffer_ports leaves out inputs under case
# analysis and inputs that reach only a block's pins.
proc buffer_every_port {buffer_cell} {
  set ports [unbuffered_ports]
  foreach bterm $ports {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer_cell -buffer_name port_buffer -net_name port_net
  }
  puts "flow: [llength $ports] port buffers inserted"
}

# Pad the paths from the given ports that miss the hold margin, one delay cell a round, either at each
# register's own data pin (endpoints) or on each port's own branch, ahead of the first gate that joins
# it to other paths (branches). Hold repair pads the first failing driver after a port, or the pin where
# paths meet, so that long branches carry delay that only short ones need, and that delay costs more
# than twice as much setup at the slow corner. The cells are kept out of later repair.
proc pad_hold {ports at margin cells rounds parasitics} {
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set needs [dict create]
    foreach path_end [find_timing_paths -from [get_ports $ports] -path_delay min -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {$at eq "branches"} {
        set pin [branch_pin $path_end]
      }
      set need [expr {$margin - [get_property $path_end slack]}]
      set name [get_full_name $pin]
      if {![dict exists $needs $name] || $need > [lindex [dict get $needs $name] 1]} {
        dict set needs $name [list $pin $need]
      }
    }
    if {[dict size $needs] == 0} {
      break
    }
    dict for {name entry} $needs {
      lassign $entry pin need
      set cell [lindex $cells end-1]
      foreach {candidate delay} $cells {
        if {$delay <= $need} {
          set cell $candidate
          break
        }
      }
      set inst [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name hold_pad -net_name hold_pad_net]
      set_dont_touch [$inst getName]
    }
    incr added [dict size $needs]
    estimate_parasitics $parasitics
    puts "flow: round $round, [dict size $needs] delay cells on paths from $ports"
  }
  set worst [find_timing_paths -from [get_ports $ports] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  puts [format "flow: %d delay cells at the %s of paths from %s, worst hold %.3f ns" $added $at $ports \
    [get_property $worst slack]]
}

# Nets and gates on the paths from the given ports to their registers, but for the delay cells of
# pad_hold, which stay kept anyway
proc fanout_cone {ports} {
  set names {}
  foreach pin [get_fanout -from [get_ports $ports] -pin_levels 1000] {
    lappend names [get_full_name [get_nets -of_objects $pin]]
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_sequential] && ![string match hold_pad* [get_full_name $cell]]} {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

# First input pin of a path that is not on a buffer: where a port's own branch ends
proc branch_pin {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $cell is_buffer]} {
      return $pin
    }
  }
  return [get_property $path_end endpoint]
}

# Take the macros' clock pins off the clock ports' nets, and return them. The tree builder would
# give them a branch of their own, far ahead of the registers.
proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach port [clock_ports] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        $iterm disconnect
        lappend detached $iterm
      }
    }
  }
  return $detached
}

# Nets that the clock ports reach through buffers and inverters alone, each with its number of
# inversions modulo 2. A clock gate ends the walk, so none of these nets is gated.
proc ungated_clock_nets {} {
  set block [ord::get_db_block]
  set reached [dict create]
  set queue {}
  foreach port [clock_ports] {
    lappend queue [list [[$block findBTerm $port] getNet] 0]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $reached [$net getName]]} {
      continue
    }
    dict set reached [$net getName] $inverted
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || ![is_buffer_master $master]} {
        continue
      }
      set odd [get_property [lindex [get_lib_cells */[$master getName]] 0] is_inverter]
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $odd}]]
        }
      }
    }
  }
  return $reached
}

# Leaf nets of the ungated tree: driven by a tree buffer with no net inversion, loading register
# clock pins alone. A leaf behind a clock gate would clock a macro only while the gate is open.
proc clock_leaf_nets {max_loads} {
  set leaves {}
  set ungated [ungated_clock_nets]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $ungated [$net getName]] || [dict get $ungated [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads < 1 || $loads >= $max_loads || [llength [$net getBTerms]] > 0} {
      continue
    }
    set registers 1
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver && ([[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock] || \
          [[[$iterm getInst] getMaster] getName] eq $::clock_gate_master)} {
        set registers 0
        break
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each detached macro clock pin on the nearest leaf net with room under the fanout limit, so
# that the macro is clocked with the registers around it
proc attach_macro_clocks {iterms max_loads} {
  set leaves [clock_leaf_nets $max_loads]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net $leaves {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads >= $max_loads} {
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
      error "flow: no clock leaf net has room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    puts [format "flow: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$best getName] [microns $best_span]]
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rising clock arrival at a pin, midway between early and late, or empty if no clock reaches it
proc rise_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register latency and spread at each corner, and each macro clock pin against the registers that
# feed it or that it feeds (advance: how far the macro is clocked ahead of them)
proc report_clock_tree {stage} {
  set report [open [report_file $stage clock_tree] w]
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::clock_gate_master} {
      lappend register_pins $pin
    }
  }
  set arrival [dict create]
  foreach scene $scenes {
    set values {}
    foreach pin $register_pins {
      set time [rise_arrival $pin $scene]
      if {$time ne ""} {
        dict set arrival $scene [get_full_name $pin] $time
        lappend values $time
      }
    }
    set line [format "%-5s registers %5d  latency %.3f to %.3f ns, mean %.3f, spread %.3f" $scene [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $report $line
    puts "flow: $line"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set inputs [get_pins -quiet -filter "direction == input" $name/*]
    set outputs [get_pins -quiet -filter "direction == output" $name/*]
    set group {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
      lappend group [get_full_name $pin]
    }
    foreach pin [get_fanout -from $outputs -endpoints_only] {
      set cell [get_full_name [$pin instance]]
      if {[get_pins -quiet $cell/CLK] ne ""} {
        lappend group $cell/CLK
      }
    }
    foreach clock_pin $::macro_clock_pins {
      if {[get_pins -quiet $name/$clock_pin] eq ""} {
        continue
      }
      foreach scene $scenes {
        set time [rise_arrival [get_pins $name/$clock_pin] $scene]
        set values {}
        foreach pin [lsort -unique $group] {
          if {[dict exists $arrival $scene $pin]} {
            lappend values [dict get $arrival $scene $pin]
          }
        }
        if {$time eq "" || [llength $values] == 0} {
          continue
        }
        set line [format "%-5s %s/%s at %.3f ns, %d registers at %.3f, advance %.3f" $scene $name $clock_pin $time \
          [llength $values] [mean $values] [expr {[mean $values] - $time}]]
        puts $report $line
        puts "flow: $line"
      }
    }
  }
  close $report
}

# Buffers that a net feeds, through buffers alone or inverters too
proc buffers_behind {net {through_inverters 0}} {
  set found {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![is_buffer_master [$inst getMaster]] || \
          (!$through_inverters && [string match *inv* $master])} {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $found
}

# Rebuild the net behind a reset port's buffer as a balanced tree, with the clock tree builder on a
# clock of its own that is deleted again. Hold padding at the root then serves every register alike,
# where the repair's unbalanced tree spread the arrivals over 2 ns.
proc build_reset_tree {port fanout} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set root [[lindex [$port_net getITerms] 0] getInst]
  set root_net [[$root findITerm X] getNet]
  set old [lmap inst [buffers_behind $root_net] {$inst getName}]
  if {[llength $old] > 0} {
    remove_buffers {*}$old
  }
  create_clock -name reset_tree -period 100.0 [get_pins [$root getName]/X]
  clock_tree_synthesis -sink_clustering_size $fanout -apply_ndr none -clk_nets [list [$root_net getName]]
  delete_clock [get_clocks reset_tree]
  set buffers [buffers_behind $root_net 1]
  foreach inst $buffers {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        [$output getNet] setSigType SIGNAL
      }
    }
  }
  $root_net setSigType SIGNAL
  puts "flow: $port tree of [llength $buffers] buffers in place of [llength $old]"
}
