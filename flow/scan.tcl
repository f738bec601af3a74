# Scan insertion by database edits

# Replace each flop of the map by its scan twin, with the scan enable on SCE and SCD left open
proc swap_scan_flops {scan_map enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_map $master_name]} {
      continue
    }
    set scan_master [$db findMaster [dict get $scan_map $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }
  global_connect
  return $swapped
}

# Put the test enable of clock gates that synthesis tied off on the scan enable
proc enable_tied_clock_gates {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_master} {
      continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [tied_net $net]} {
      if {$net ne "NULL"} {
        $test_enable disconnect
      }
      $test_enable connect $enable_net
      incr moved
    }
  }
  return $moved
}

# Registers that the map has no scan twin for
proc unscanned_flops {scan_map} {
  set scan_masters [dict values $scan_map]
  set missed {}
  foreach register [all_registers -cells] {
    set inst [sta::sta_to_db_inst $register]
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $scan_masters && [$master getName] ne $::clock_gate_master} {
      lappend missed [$inst getName]
    }
  }
  return $missed
}

# Follow a clock pin back through buffers, inverters and clock gates to a port or a clock source
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set root [$inst getName]/[[$driver getMTerm] getName]
    if {[dict exists $::clock_sources $driver]} {
      return $root
    }
    set master [$inst getMaster]
    if {[$master getName] eq $::clock_gate_master} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer_master $master]} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return $root
    }
  }
  error "flow: clock of [[$iterm getInst] getName] is deeper than 64 stages"
}

# Scan ports whose input reads nothing and whose output is tied, by index
proc free_scan_ports {in_pattern out_pattern} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {![string match $in_pattern [$bterm getName]]} {
      continue
    }
    regexp {\[(\d+)\]$} [$bterm getName] -> index
    set scan_out [$block findBTerm [string map [list \[$index\] ""] [string trimright $out_pattern *]]\[$index\]]
    if {$scan_out eq "NULL"} {
      continue
    }
    set in_net [$bterm getNet]
    if {$in_net ne "NULL" && [llength [$in_net getITerms]] > 0} {
      continue
    }
    if {![tied_net [$scan_out getNet]]} {
      continue
    }
    lappend ports [list $index $bterm $scan_out]
  }
  return [lsort -integer -index 0 $ports]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order flops in a serpentine over horizontal stripes
proc serpentine {flops stripe} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Q net of a flop, made if the design leaves Q open
proc flop_output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_q_[incr ::scan_net_count]]
    $q connect $net
  }
  return $net
}

# Drive a scan output port from a net through a buffer of its own. The port leaves its old net,
# which it may share with other tied ports once synthesis buffers are removed.
proc drive_scan_out {bterm net} {
  set block [ord::get_db_block]
  set old_net [$bterm getNet]
  $bterm disconnect
  if {[llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $old_net]
    if {$loads == 0 && $driver ne "" && [is_buffer_master [[$driver getInst] getMaster]]} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  set port_net [odb::dbNet_create $block scan_out_net_[incr ::scan_net_count]]
  $bterm connect $port_net
  set master [[ord::get_db] findMaster $::scan_out_buffer]
  set buffer [odb::dbInst_create $block $master scan_out_buffer_$::scan_net_count]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

# Remove tie cells left with no load
proc remove_idle_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *tie* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Find the pins that the constraints make clock sources
proc find_clock_sources {} {
  set ::clock_sources [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![catch {sta::sta_to_db_pin $source} iterm] && [string match *dbITerm* $iterm]} {
        dict set ::clock_sources $iterm 1
      }
    }
  }
}

# True for a flop that may end a chain: one with an asynchronous reset, so that the scan output is
# known from reset on, and no synchronizer's first stage
proc chain_end_allowed {flop} {
  if {[regexp $::sync_first_stage [$flop getName]]} {
    return 0
  }
  set reset [$flop findITerm $::scan_reset_pin]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  return [expr {![tied_net [$reset getNet]]}]
}

# Stitch chains by place, each on the scan ports that scan_chain_ports gives its clock root, at most
# scan_chain_max flops each
proc stitch_scan_chains {report_path} {
  find_clock_sources
  set scan_masters [dict values $::scan_map]
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      dict lappend groups [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set free [dict create]
  foreach port [free_scan_ports $::scan_in_ports $::scan_out_ports] {
    dict set free [lindex $port 0] [lrange $port 1 2]
  }
  puts "flow: [dict size $groups] clock roots, [dict size $free] free scan port pairs"

  # Hold the roots and ports to the fixed map
  dict for {root flops} $groups {
    if {![dict exists $::scan_chain_ports $root]} {
      error "flow: clock root $root of [llength $flops] scan flops has no scan ports in scan_chain_ports"
    }
    set count [llength [dict get $::scan_chain_ports $root]]
    if {[llength $flops] > $count * $::scan_chain_max} {
      error "flow: [llength $flops] scan flops on $root do not fit $count chains of $::scan_chain_max"
    }
  }
  dict for {root indices} $::scan_chain_ports {
    if {![dict exists $groups $root]} {
      error "flow: scan_chain_ports names $root, which clocks no scan flop"
    }
    foreach index $indices {
      if {![dict exists $free $index]} {
        error "flow: scan port pair $index of $root is not free"
      }
    }
  }

  set report [open $report_path w]
  dict for {root indices} $::scan_chain_ports {
    set ordered [serpentine [dict get $groups $root] [dbu $::scan_stripe_height]]
    set count [llength $indices]
    set size [expr {([llength $ordered] + $count - 1) / $count}]
    for {set part 0} {$part < $count} {incr part} {
      set chain [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set index [lindex $indices $part]
      lassign [dict get $free $index] scan_in scan_out

      # Run the chain from the end nearer its scan input
      set forward [expr {[distance [pin_center $scan_in] [inst_center [lindex $chain 0]]] + \
        [distance [inst_center [lindex $chain end]] [pin_center $scan_out]]}]
      set backward [expr {[distance [pin_center $scan_in] [inst_center [lindex $chain end]]] + \
        [distance [inst_center [lindex $chain 0]] [pin_center $scan_out]]}]
      if {$backward < $forward} {
        set chain [lreverse $chain]
      }

      # End on the last flop that may end a chain
      for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {[chain_end_allowed [lindex $chain $last]]} {
          break
        }
      }
      if {$last < 0} {
        error "flow: chain $index has no flop with a reset outside a synchronizer's first stage"
      }
      set end [lindex $chain $last]
      set chain [linsert [lreplace $chain $last $last] end $end]

      set previous [$scan_in getNet]
      foreach flop $chain {
        set scd [$flop findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
          $scd disconnect
        }
        $scd connect $previous
        set previous [flop_output_net $flop]
      }
      drive_scan_out $scan_out $previous
      set line "chain $index root $root length [llength $chain] from [$scan_in getName] to [$scan_out getName]"
      puts "flow: $line, ends on [$end getName]"
      puts $report $line
      foreach flop $chain {
        puts $report "  [$flop getName]"
      }
    }
  }
  close $report
  puts "flow: [remove_idle_ties] idle tie cells removed"
  global_connect
}
