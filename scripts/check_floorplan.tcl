# Floorplan and scan check
#
# Utilization is held to 52 % within 2 points. The die is fixed by the top's 30 um channels, one
# point is about 650 cells of the netlist, and the clock tree and hold buffers still to come add
# about one point.
#
# Seen to fail, with exit 1, on these bad inputs:
#   the partition's placed DEF with the elastic buffer turned to E (keep-outs, orientation)
#   the top's placed DEF from before the fixed scan port map (chains 11 and 15, port buffers)
#   the partition's final DEF with one signal wire moved to TopMetal1 (signal wires)
# The placement and routing run records give their output.

source flow/common.tcl
set level [flow_env CHECK_LEVEL partition]
source flow/$level/settings.tcl
set def_file [flow_env CHECK_DEF $results_dir/8_place.def]
set utilization_target 52.0
set utilization_tolerance 2.0
set least_band 100.0
set fanout_limit 8
set strip_least 40.0
set channel_most 30.0

set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "check: ok   $item: $detail"
  } else {
    incr ::failed
    puts "check: FAIL $item: $detail"
  }
}

# Read the placed layout, its libraries and constraints
puts "check: reading $def_file"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty $lib
}
read_def $def_file
read_sdc $sdc_file

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced of [llength [$block getInsts]] instances unplaced"

# Supply pins on their nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
verdict [expr {$open_supplies == 0}] supplies "$open_supplies supply pins on no net"

# Utilization of cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {$level eq "partition"} {
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "%.1f %% against %.0f +- %.0f" $utilization $utilization_target $utilization_tolerance]
} else {
  puts [format "check: info utilization %.1f %% (no target at the top)" $utilization]
}

# Keep-outs around macros
proc halo_of {inst} {
  if {[info exists ::partition_master] && [[$inst getMaster] getName] eq $::partition_master} {
    return $::partition_halo
  }
  return $::macro_halo
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set halo [dbu [halo_of $macro]]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      if {$intruders <= 3} {
        puts "check: [$cell getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] keep-outs "$intruders cells within a halo of [llength $macros] macros"

# Pin side of a macro from its orientation: SRAM pins lie on the bottom edge of the LEF
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MY {
      return south
    }
    MX - R180 {
      return north
    }
    default {
      return sideways
    }
  }
}

# Free distance from a macro's pin edge to the next macro or the core edge
proc band_in_front {inst} {
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {$side eq "south"} {
    set reach [expr {[$box yMin] - [$::core yMin]}]
  } elseif {$side eq "north"} {
    set reach [expr {[$::core yMax] - [$box yMax]}]
  } else {
    return 0.0
  }
  foreach other $::macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {$side eq "south" && [$other_box yMax] <= [$box yMin]} {
      set reach [expr {min($reach, [$box yMin] - [$other_box yMax])}]
    } elseif {$side eq "north" && [$other_box yMin] >= [$box yMax]} {
      set reach [expr {min($reach, [$other_box yMin] - [$box yMax])}]
    }
  }
  return [microns $reach]
}

proc check_memory {inst role orient} {
  set band [band_in_front $inst]
  verdict [expr {[$inst getOrient] eq $orient && $band >= $::least_band}] "macro $role" \
    [format "%s %s, pins face %s onto %.1f um of logic" [$inst getName] [$inst getOrient] [pin_side $inst] $band]
}

# Macro orientation and the bands that pins face
if {$level eq "partition"} {
  set elastic [instances_of $elastic_master]
  set states [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [instances_of $state_master]]
  verdict [expr {[llength $elastic] == 1 && [llength $states] == 2}] "macro count" \
    "[llength $elastic] elastic buffer, [llength $states] state memories"
  check_memory [lindex $elastic 0] "elastic buffer" R0
  check_memory [lindex $states 0] "lower state memory" MX
  check_memory [lindex $states 1] "upper state memory" R0
  set pin_top 0.0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_top [expr {max($pin_top, [microns [[$bterm getBBox] yMax]])}]
  }
  set elastic_bottom [microns [[[lindex $elastic 0] getBBox] yMin]]
  verdict [expr {$elastic_bottom > $pin_top && $elastic_bottom < 0.5 * $die_height}] "band B" \
    [format "elastic buffer from %.1f um, pins up to %.1f um" $elastic_bottom $pin_top]
} else {
  set frame [instances_of $frame_master]
  set coefficients {}
  set states {}
  foreach inst [instances_of $filter_master] {
    if {[string match $coefficient_pattern [$inst getName]]} {
      lappend coefficients $inst
    } elseif {[string match $state_pattern [$inst getName]]} {
      lappend states $inst
    }
  }
  verdict [expr {[llength $frame] == 1 && [llength $coefficients] in {1 2} && [llength $states] in {1 2 3}}] \
    "macro count" \
    "[llength $frame] frame buffer, [llength $coefficients] coefficient and [llength $states] state memories"
  check_memory [lindex $frame 0] "frame buffer" R0
  check_memory [lindex $coefficients 0] "upper coefficient memory" R0
  if {[llength $coefficients] > 1} {
    check_memory [lindex $coefficients 1] "lower coefficient memory" MX
  }
  check_memory [lindex $states 0] "state memory 0" R0
  if {[llength $states] > 1} {
    check_memory [lindex $states 1] "state memory 1" R0
  }
  if {[llength $states] > 2} {
    check_memory [lindex $states 2] "state memory 2" MX
    set under [expr {abs([[[lindex $states 2] getBBox] xMin] - [[[lindex $states 1] getBBox] xMin]) < [dbu 1.0]}]
    verdict $under "state memory 2" "under state memory 1, which feeds its low slots"
  }

  # Partitions 2x2 in the west half, pin ends on the center channel
  set partitions [instances_of $partition_master]
  set center [expr {$die_height / 2}]
  set xs {}
  set ys {}
  foreach inst $partitions {
    set box [$inst getBBox]
    set north [expr {[microns [$box yMin]] > $center}]
    set expected [expr {$north ? "R0" : "MX"}]
    set pin_sum 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set pin_sum [expr {$pin_sum + [microns [[$iterm getBBox] yMin]]}]
        incr pin_count
      }
    }
    set pin_y [expr {$pin_count ? $pin_sum / $pin_count : 0.0}]
    set faces [expr {$north ? $pin_y < [microns [$box yMin]] + [microns [$box getDY]] / 3.0 \
      : $pin_y > [microns [$box yMax]] - [microns [$box getDY]] / 3.0}]
    verdict [expr {[$inst getOrient] eq $expected && $faces}] "partition [$inst getName]" \
      [format "%s, mean pin height %.1f um in a box from %.1f to %.1f" [$inst getOrient] $pin_y \
        [microns [$box yMin]] [microns [$box yMax]]]
    lappend xs [microns [$box xMin]] [microns [$box xMax]]
    lappend ys [microns [$box yMin]] [microns [$box yMax]]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set channel_x [expr {[lindex $xs 4] - [lindex $xs 3]}]
  set channel_y [expr {[lindex $ys 4] - [lindex $ys 3]}]
  verdict [expr {$channel_x <= $channel_most && $channel_y <= $channel_most && $channel_x > 0 && $channel_y > 0}] \
    channels [format "%.2f um between columns, %.2f um between rows" $channel_x $channel_y]
  set west [lindex $xs 0]
  set south [lindex $ys 0]
  set north [expr {$die_height - [lindex $ys end]}]
  verdict [expr {min($west, $south, $north) >= $strip_least}] strips \
    [format "west %.2f, south %.2f, north %.2f um" $west $south $north]
  verdict [expr {[lindex $xs end] <= $die_width / 2}] "west half" [format "partitions end at %.2f um" [lindex $xs end]]
  verdict [expr {$die_width / $die_height <= 1.5}] aspect [format "%.3f" [expr {$die_width / $die_height}]]
}

# Pin sides
proc edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= 0} {
    return west
  }
  if {[$box xMax] >= [$::die xMax]} {
    return east
  }
  if {[$box yMin] <= 0} {
    return south
  }
  return north
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$level eq "partition"} {
    set expected [expr {[matches $name $west_pins] ? "west" : ([matches $name $east_pins] ? "east" : "none")}]
    set low [expr {[microns [[$bterm getBBox] yMax]] <= $die_height / 3.0}]
  } else {
    regexp {^[^\[]*} $name base
    set expected [expr {$base in $ingress_pins ? "west" : ([matches $name $east_pins] ? "east" : \
      ([matches $name $south_pins] ? "south" : "none"))}]
    set low 1
  }
  if {[edge_of $bterm] ne $expected || !$low} {
    lappend misplaced $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] of [llength [$block getBTerms]] ports off their edge[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"
if {$level eq "partition"} {
  set unpaired 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {west_prefix east_prefix} {cascade_in_ out_ cfg_fwd_ cfg_} {
      if {[string match ${west_prefix}* $name]} {
        set partner [$block findBTerm $east_prefix[string range $name [string length $west_prefix] end]]
        if {$partner eq "NULL" || [[$partner getBBox] yMin] != [[$bterm getBBox] yMin]} {
          incr unpaired
        }
        break
      }
    }
  }
  verdict [expr {$unpaired == 0}] "cascade heights" "$unpaired cascade or forward pins off their partner's height"
}

# Scan chains, traced through buffers and inverters from each scan input
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}
proc clock_root_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    if {[dict exists $::clock_sources $driver]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set net [[$inst getFirstInput] getNet]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return "deep"
}

# Pins that the constraints make clock sources
set clock_sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {![catch {sta::sta_to_db_pin $source} iterm] && [string match *dbITerm* $iterm]} {
      dict set clock_sources $iterm 1
    }
  }
}

set scan_masters [dict values $scan_map]
set scan_flops 0
foreach cell $cells {
  if {[[$cell getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
set plain_flops {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  set name [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && $name ni $scan_masters && $name ne $clock_gate_master} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] "every register scanned" \
  "$scan_flops scan flops, [llength $plain_flops] others[expr {[llength $plain_flops] ? ", such as [lindex $plain_flops 0]" : ""}]"

set chained 0
set chains 0
set chain_faults {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {![string match $scan_in_ports [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [loads_through_buffers [$bterm getNet]]
  set heads {}
  foreach load $loads {
    if {[$load getName] eq "SCD" || ([string match *ITerm* $load] && [[$load getMTerm] getName] eq "SCD")} {
      lappend heads $load
    }
  }
  if {[llength $heads] == 0} {
    continue
  }
  incr chains
  set roots {}
  set length 0
  set current [lindex $heads 0]
  set tail ""
  set last ""
  while {$current ne ""} {
    set flop [$current getInst]
    incr length
    set last $flop
    dict set roots [clock_root_of $flop] 1
    set next ""
    set q_net [[$flop findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      break
    }
    foreach load [loads_through_buffers $q_net] {
      if {[string match *BTerm* $load]} {
        if {[string match $scan_out_ports [$load getName]]} {
          set tail [$load getName]
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        set next $load
      }
    }
    set current $next
    if {$length > 100000} {
      break
    }
  }
  incr chained $length

  # The tail must be known from reset on, and never a synchronizer's first stage
  set ends_on_sync [expr {$last ne "" && [regexp $sync_first_stage [$last getName]]}]
  set ends_unreset 1
  if {$last ne "" && [$last findITerm $scan_reset_pin] ne "NULL"} {
    set reset_net [[$last findITerm $scan_reset_pin] getNet]
    set ends_unreset [expr {$reset_net eq "NULL" || [tied_net $reset_net]}]
  }

  # Each root keeps its fixed ports
  regexp {\[(\d+)\]$} [$bterm getName] -> index
  set mapped ""
  dict for {root indices} $scan_chain_ports {
    if {$index in $indices} {
      set mapped $root
    }
  }
  set on_map [expr {[dict size $roots] == 1 && [lindex [dict keys $roots] 0] eq $mapped}]

  set line "[$bterm getName] to [expr {$tail eq "" ? "no scan output" : $tail}], $length flops, roots [dict keys $roots]"
  if {$ends_on_sync} {
    append line ", ends on the synchronizer stage [$last getName]"
  }
  if {$ends_unreset} {
    append line ", ends on [$last getName] without reset"
  }
  if {!$on_map} {
    append line ", port map gives [expr {$mapped eq "" ? "no root" : $mapped}]"
  }
  set ok [expr {$tail ne "" && $length <= $scan_chain_max && [dict size $roots] == 1 && !$ends_on_sync && \
    !$ends_unreset && $on_map}]
  verdict $ok "chain [$bterm getName]" $line
}
verdict [expr {$chained == $scan_flops && $chains > 0}] "chains cover" "$chained of $scan_flops scan flops in $chains chains"

# Partition chains pass straight through the top's other scan ports
if {$level eq "top"} {
  set passing 0
  foreach bterm [$block getBTerms] {
    if {![string match $scan_in_ports [$bterm getName]]} {
      continue
    }
    foreach load [loads_through_buffers [$bterm getNet]] {
      if {[string match *ITerm* $load] && [[[$load getInst] getMaster] getName] eq $partition_master \
          && [string match scan_in* [[$load getMTerm] getName]]} {
        incr passing
      }
    }
  }
  set partition_count [llength [instances_of $partition_master]]
  verdict [expr {$passing == 2 * $partition_count}] "partition chains" \
    "$passing scan inputs reach partition scan inputs, [expr {2 * $partition_count}] expected"
}

# A buffer at each switching port
set unbuffered [unbuffered_ports]
verdict [expr {[llength $unbuffered] == 0}] "port buffers" \
  "[llength $unbuffered] switching ports without a buffer[expr {[llength $unbuffered] ? ", such as [[lindex $unbuffered 0] getName]" : ""}]"

# Scan enable buffer tree, inverter pairs included
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set enable_loads [llength [$enable_net getITerms]]
set reached [llength [loads_through_buffers $enable_net]]
verdict [expr {$enable_loads <= $fanout_limit && $reached > $fanout_limit}] "scan enable tree" \
  "$enable_loads loads at the port, $reached scan and gate pins behind its buffers"

# Routing layers against the limits
set limits_file signoff/$design.limits.toml
set channel [open $limits_file]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_signal
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply
set flow_top [lindex [split $signal_layers -] 1]
verdict [expr {$flow_top eq $limit_signal}] "signal layers" "flow routes $signal_layers, limit $limit_signal"
set tech [ord::get_db_tech]
set highest_supply ""
set highest_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL"} {
        set layer [[$wire getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $highest_level} {
        set highest_level [$layer getRoutingLevel]
        set highest_supply [$layer getName]
      }
    }
  }
}
verdict [expr {$highest_supply eq $limit_supply}] "supply layers" "grid reaches $highest_supply, limit $limit_supply"

# Signal wires, read from the routed nets of the DEF
set high_signal 0
set limit_level [[$tech findLayer $limit_signal] getRoutingLevel]
set channel [open $def_file]
set def_text [read $channel]
close $channel
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if {$nets_start >= 0 && $nets_end > $nets_start} {
  foreach {- layer_name} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} [string range $def_text $nets_start $nets_end]] {
    set layer [$tech findLayer $layer_name]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      incr high_signal
    }
  }
}
verdict [expr {$high_signal == 0}] "signal wires" "$high_signal signal wires above $limit_signal"

puts "check: $level $passed passed, $failed failed"
puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
