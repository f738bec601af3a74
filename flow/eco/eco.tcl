# Functional ECO procedures

set ::eco_new {}
set ::eco_registers {}
set ::eco_pending {}
set ::eco_touched [dict create]
set ::eco_removed 0
set ::eco_tie_count 0

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] $name]
  }
  return $net
}

# Edits that the generator writes. A new flop is made as its scan twin.
proc eco_create {master name kind} {
  if {$kind eq "register" && [dict exists $::scan_map $master]} {
    set master [dict get $::scan_map $master]
  }
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  if {[[eco_block] findInst $name] ne "NULL"} {
    error "eco: $name is in the layout already"
  }
  odb::dbInst_create [eco_block] $cell $name
  lappend ::eco_new $name
  if {$kind eq "register"} {
    lappend ::eco_registers $name
  }
}

proc eco_connect_new {name pin net} {
  set net [eco_net $net]
  [eco_iterm $name $pin] connect $net
  eco_touch $net
}

# A layout signal joins the pin once the cell is placed, on the net of its buffer tree nearest to it
proc eco_connect_signal {name pin source source_pin} {
  set driver [eco_iterm $source $source_pin]
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [eco_block] eco_open_[incr ::eco_tie_count]]
    $driver connect $net
  }
  lappend ::eco_pending [list $name $pin [$net getName]]
}

proc eco_connect_port {name pin port} {
  set bterm [[eco_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: no net on port $port"
  }
  lappend ::eco_pending [list $name $pin [[$bterm getNet] getName]]
}

proc eco_connect_constant {name pin value} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set output [expr {$value ? "L_HI" : "L_LO"}]
  set tie eco_tie_[incr ::eco_tie_count]
  eco_create $master $tie gate
  eco_connect_new $tie $output ${tie}_net
  eco_connect_new $name $pin ${tie}_net
}

proc eco_disconnect {name pin} {
  set iterm [eco_iterm $name $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
}

# Take a register out of its scan chain and the layout
proc eco_remove_register {name} {
  set inst [eco_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    lassign [next_scan_stop $output [dict values $::scan_map]] kind next
    if {$kind eq "flop"} {
      set next_scan [$next findITerm SCD]
      eco_touch [$next_scan getNet]
      $next_scan disconnect
      $next_scan connect $scan_in
      eco_touch $scan_in
    } elseif {$kind eq "port"} {
      error "eco: register $name ends a scan chain, which the ECO does not mend"
    }
  }
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

# Cells that drive nothing, and the nets and diodes that they leave, go
proc is_register_master {master} {
  return [regexp {^sg13g2_(s?dfr|s?dll|s?dlh|slgcp|lgcp|sdfbb)} [$master getName]]
}

proc remove_dead_cells {} {
  set block [eco_block]
  set removed {}
  # A net that a new pin is still to join is read
  set pending [dict create]
  if {[info exists ::eco_pending]} {
    foreach entry $::eco_pending {
      dict set pending [lindex $entry 2] 1
    }
  }
  set todo [dict keys $::eco_touched]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $pending $net_name]} {
      continue
    }
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [is_register_master $master]} {
        continue
      }
      set busy 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne $net} {
          set busy 1
        }
      }
      if {$busy} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
          eco_touch $input
          lappend todo [$input getName]
        }
      }
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    foreach diode $diodes {
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
    dict unset ::eco_touched $net_name
    odb::dbNet_destroy $net
  }
  return $removed
}

# Nets equal to a net through buffers alone, delay cells aside, with the pins on each
proc buffered_nets {net} {
  set found [list $net]
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || [$master isBlock] || [string match *dlygate* [$master getName]] || \
          ![is_buffer_master $master] || [get_property [lindex [get_lib_cells */[$master getName]] 0] is_inverter]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $found
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Distance from a point to the nearest pin of a net
proc net_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] pin_x pin_y
    set span [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $span < $best} {
      set best $span
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_center $bterm] pin_x pin_y
    set span [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $span < $best} {
      set best $span
    }
  }
  return [expr {$best eq "" ? 1e12 : $best}]
}

# The net that a placed pin joins for a signal: a leaf of the clock tree for a register's clock, else
# the nearest net of the signal's buffer tree with room
proc nearest_signal_net {inst pin root} {
  lassign [inst_center $inst] x y
  if {$pin eq "CLK"} {
    set candidates [tree_leaf_nets $root $::clock_fanout]
    if {[llength $candidates] == 0} {
      set candidates [list $root]
    }
  } else {
    set candidates [buffered_nets $root]
  }
  # A clock leaf keeps a place free for a new sink under the clock fanout limit
  set limit [expr {$pin eq "CLK" ? $::clock_fanout : $::eco_fanout}]
  set best ""
  foreach net $candidates {
    if {[load_count $net] >= $limit && [llength $candidates] > 1} {
      continue
    }
    set span [net_distance $net $x $y]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    set best $root
    set best_span [net_distance $root $x $y]
  }
  return [list $best $best_span]
}

# Join each pending pin to the nearest net of its signal with room. Pins that find none within the
# isolation distance share new buffers, at most eco_fanout - 1 each, put beside the signal's nearest
# pin, so that an existing net gains one short branch and keeps its timing. The buffers are
# returned to be placed.
proc connect_pending {buffer_master isolation} {
  set block [eco_block]
  set direct_reach [dbu $::eco_direct_reach]
  set groups [dict create]
  foreach entry $::eco_pending {
    lassign $entry name pin root_name
    dict lappend groups $root_name [list $name $pin]
  }
  set buffers {}
  set reach [dbu $isolation]
  dict for {root_name pins} $groups {
    set root [$block findNet $root_name]
    set nets [buffered_nets $root]
    set room [dict create]
    foreach net $nets {
      dict set room [$net getName] [expr {$::eco_fanout - [load_count $net]}]
    }
    # A signal whose nets lost every load to the ECO (a changed register's old next state) has no
    # timing of its own left to keep: its new pins join its driver's net directly
    set existing 0
    foreach net $nets {
      incr existing [load_count $net]
    }
    if {$existing == 0 && [llength $nets] == 1} {
      foreach item $pins {
        lassign $item name pin
        [[eco_inst $name] findITerm $pin] connect $root
      }
      eco_touch $root
      puts [format "eco: %d loads join %s, which has no other load" [llength $pins] $root_name]
      continue
    }
    # The signal's setup slack on the released layout, before the ECO's cells join it
    set slack -1e30
    set driver [net_driver $root]
    if {$driver ne ""} {
      set pins_found [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {[llength $pins_found] == 1} {
        set value [get_property $pins_found slack_max]
        if {[string is double -strict $value]} {
          set slack $value
        }
      }
    }
    set left {}
    foreach item $pins {
      lassign $item name pin
      set inst [eco_inst $name]
      lassign [inst_center $inst] x y
      if {$pin eq "CLK"} {
        lassign [nearest_signal_net $inst $pin $root] net span
        [$inst findITerm $pin] connect $net
        eco_touch $net
        puts [format "eco: %s/%s on leaf %s of %s, %.1f um away" $name $pin [$net getName] $root_name [microns $span]]
        continue
      }
      set best ""
      foreach net $nets {
        if {[dict get $room [$net getName]] <= 0} {
          continue
        }
        set span [net_distance $net $x $y]
        if {$best eq "" || $span < $best_span} {
          set best $net
          set best_span $span
        }
      }
      if {$best eq "" || ($best_span > $reach && !($slack >= $::eco_direct_slack && $best_span <= $direct_reach))} {
        lappend left [list $x $inst $pin]
        continue
      }
      if {$best_span > $reach} {
        puts [format "eco: %s/%s joins %s directly, %.1f um away, slack %.3f ns" $name $pin [$best getName] \
          [microns $best_span] $slack]
      }
      dict incr room [$best getName] -1
      [$inst findITerm $pin] connect $best
      eco_touch $best
    }

    # Share a new buffer among the pins left, in order of place
    set left [lsort -integer -index 0 $left]
    set size [expr {$::eco_fanout - 1}]
    for {set first 0} {$first < [llength $left]} {incr first $size} {
      set part [lrange $left $first [expr {$first + $size - 1}]]
      set xs {}
      set ys {}
      foreach item $part {
        lassign $item unused inst pin
        lassign [inst_center $inst] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {round([mean $xs])}]
      set y [expr {round([mean $ys])}]

      # Feed it from the signal's pin nearest to its loads, beside which it stands
      set input $root
      set best_span ""
      foreach net $nets {
        if {[dict get $room [$net getName]] <= 0 && [llength $nets] > 1} {
          continue
        }
        set span [net_distance $net $x $y]
        if {$best_span eq "" || $span < $best_span} {
          set input $net
          set best_span $span
        }
      }
      dict incr room [$input getName] -1
      lassign [nearest_pin $input $x $y] pin_x pin_y
      set buffer eco_buffer_[llength $::eco_new]
      eco_create $buffer_master $buffer gate
      set inst [eco_inst $buffer]
      set output [eco_net ${buffer}_net]
      foreach item $part {
        lassign $item unused load pin
        [$load findITerm $pin] connect $output
      }
      [$inst findITerm X] connect $output
      [$inst findITerm A] connect $input
      $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      eco_touch $input
      eco_touch $output
      lappend buffers $buffer
      puts [format "eco: %s takes %d loads of %s from %s, %.1f um from them" $buffer [llength $part] $root_name \
        [$input getName] [microns $best_span]]
    }
  }
  return $buffers
}

# Center of the pin of a net nearest to a point
proc nearest_pin {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] pin_x pin_y
    set span [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $span < $best} {
      set best $span
      set found [list $pin_x $pin_y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [pin_center $bterm] pin_x pin_y
    set span [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $span < $best} {
      set best $span
      set found [list $pin_x $pin_y]
    }
  }
  return $found
}

# Put each new cell where the cells that it connects to pull it, the ECO's own cells moving with each
# round. The start cells on its own nets (the changed registers) pull hardest, so that each cone
# gathers next to its endpoints, where the logic it replaces stood. A layout signal pulls from its
# driver alone, and clocks and resets don't pull. A new register and its loads don't pull each
# other: it goes where its inputs pull it, since its output has a whole cycle to reach its loads
# and its input may come late.
proc place_new_cells {rounds endpoint_weight} {
  set block [eco_block]
  set position [dict create]
  set links [dict create]
  set pending [dict create]
  set is_new [dict create]
  foreach name $::eco_new {
    dict set is_new $name 1
  }
  foreach entry $::eco_pending {
    lassign $entry name pin root_name
    if {$pin ni {CLK RESET_B SCE}} {
      dict lappend pending $name $root_name
    }
  }
  foreach name $::eco_new {
    set inst [eco_inst $name]
    set neighbours {}
    if {[dict exists $pending $name]} {
      foreach root_name [dict get $pending $name] {
        set driver [net_driver [$block findNet $root_name]]
        if {$driver ne ""} {
          lappend neighbours [list [[$driver getInst] getName] 1]
        }
      }
    }
    set register [expr {$name in $::eco_registers}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ($register && [$iterm isOutputSignal])} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name || ([$other isOutputSignal] && $other_name in $::eco_registers)} {
          continue
        }
        lappend neighbours [list $other_name [expr {[dict exists $is_new $other_name] ? 2 : $endpoint_weight}]]
      }
      foreach bterm [$net getBTerms] {
        lappend neighbours [list bterm:[$bterm getName] $endpoint_weight]
      }
    }
    dict set links $name $neighbours
  }
  set core [$block getCoreArea]
  set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set macros [macro_boxes]
  for {set round 0} {$round <= $rounds} {incr round} {
    foreach name $::eco_new {
      set sum_x 0.0
      set sum_y 0.0
      set total 0.0
      set pulls {}
      foreach link [dict get $links $name] {
        lassign $link other weight
        if {[string match bterm:* $other]} {
          lassign [pin_center [$block findBTerm [string range $other 6 end]]] x y
        } elseif {[dict exists $position $other]} {
          lassign [dict get $position $other] x y
        } elseif {[dict exists $is_new $other]} {
          continue
        } else {
          lassign [inst_center [eco_inst $other]] x y
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set total [expr {$total + $weight}]
        lappend pulls [list $x $y $weight]
      }
      if {$total > 0} {
        dict set position $name [outside_macros $macros [expr {round($sum_x / $total)}] \
          [expr {round($sum_y / $total)}] [dbu $::eco_macro_clearance] $pulls]
      } elseif {$round == $rounds} {
        dict set position $name $center
      }
    }
  }
  foreach name $::eco_new {
    set inst [eco_inst $name]
    lassign [dict get $position $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  set ::eco_wanted $position
}

# Boxes of the macros, the partitions and the placement blockages
proc macro_boxes {} {
  set boxes {}
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [[eco_block] getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Whether a macro stands between two points: both L-shaped wires between them cross one
proc macro_between {macros x0 y0 x1 y1} {
  set crossed 0
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner cx cy
    foreach box $macros {
      lassign $box bx0 by0 bx1 by1
      if {[segment_crosses $x0 $y0 $cx $cy $bx0 $by0 $bx1 $by1] || \
          [segment_crosses $cx $cy $x1 $y1 $bx0 $by0 $bx1 $by1]} {
        incr crossed
        break
      }
    }
  }
  return [expr {$crossed == 2}]
}

# Whether a horizontal or vertical segment runs through the inside of a box
proc segment_crosses {x0 y0 x1 y1 bx0 by0 bx1 by1} {
  return [expr {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0}]
}

# A new gate that stands beyond a macro from a load of its output, as legalization may leave it,
# drives that load through a buffer of its own beside the gate. The wire goes round or over the
# macro, which the repair stage's placement estimates do not see. The buffers are returned to be
# placed.
proc drive_across_macros {buffer_master} {
  set macros [macro_boxes]
  set buffers {}
  foreach name $::eco_new {
    set inst [eco_inst $name]
    set master [$inst getMaster]
    if {$name in $::eco_registers || [is_buffer_master $master] || [$master getType] ne "CORE"} {
      continue
    }
    lassign [inst_center $inst] x y
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set far {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        lassign [inst_center [$load getInst]] load_x load_y
        if {[macro_between $macros $x $y $load_x $load_y]} {
          lappend far $load
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set buffer eco_drive_[llength $::eco_new]
      eco_create $buffer_master $buffer gate
      set driver [eco_inst $buffer]
      set wire [eco_net ${buffer}_net]
      foreach load $far {
        $load disconnect
        $load connect $wire
      }
      [$driver findITerm A] connect $net
      [$driver findITerm X] connect $wire
      $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - [[$driver getMaster] getHeight] / 2}]
      $driver setPlacementStatus PLACED
      eco_touch $net
      eco_touch $wire
      lappend buffers $buffer
      puts [format "eco: %s drives %d loads of %s beyond a macro, %s" $buffer [llength $far] $name \
        [join [lmap load $far {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}] " "]]
    }
  }
  return $buffers
}

# A point inside a macro, a partition or a placement blockage (their halos) moves clear of it, to
# the side where its pulls, weighted, reach it with the least wire: cells pulled there would
# otherwise be legalized wherever rows have room, and cells of one cone would split across it
proc outside_macros {macros x y clearance pulls} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside 0
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
        set inside 1
        set best ""
        foreach point [list [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y] \
                           [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]]] {
          lassign $point px py
          set cost 0.0
          foreach pull $pulls {
            lassign $pull qx qy weight
            set cost [expr {$cost + $weight * (abs($px - $qx) + abs($py - $qy))}]
          }
          if {$best eq "" || $cost < $best_cost} {
            set best $point
            set best_cost $cost
          }
        }
        lassign $best x y
      }
    }
    if {!$inside} {
      break
    }
  }
  return [list $x $y]
}

# Vertical wires over an SRAM have only TopMetal1, whose tracks the held wiring and the grid fill:
# global routing gives the ECO's nets little of it there, so that they cross between or round the
# macros on the lower layers
proc limit_routes_over_macros {layer adjustment} {
  foreach inst [[eco_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $::partition_master} {
      continue
    }
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]] -layer $layer -adjustment $adjustment
  }
}

# How far legalization put each new cell from where its neighbours pulled it
proc report_displacement {file} {
  set channel [open $file w]
  set total 0.0
  set worst 0.0
  foreach name [dict keys $::eco_wanted] {
    lassign [dict get $::eco_wanted $name] x y
    lassign [inst_center [eco_inst $name]] px py
    set span [microns [expr {abs($px - $x) + abs($py - $y)}]]
    set total [expr {$total + $span}]
    set worst [expr {max($worst, $span)}]
    puts $channel [format "%8.1f %s wanted %.1f %.1f placed %.1f %.1f" $span $name [microns $x] [microns $y] \
      [microns $px] [microns $py]]
  }
  close $channel
  puts [format "flow: new cells %.1f um from where they were pulled in all, %.1f at most" $total $worst]
}

# Put each new flop into the scan chain of its clock root, ahead of the nearest flop of that chain,
# so that no chain gains a new last flop, and on the nearest scan enable net
proc stitch_new_registers {} {
  find_clock_sources
  set scan_masters [dict values $::scan_map]
  set roots [dict create]
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [lsearch -exact $::eco_registers [$inst getName]] < 0} {
      dict lappend roots [clock_root [$inst findITerm CLK]] $inst
    }
  }
  foreach name $::eco_registers {
    set inst [eco_inst $name]
    if {[$inst findITerm SCD] eq "NULL"} {
      error "eco: new register $name has no scan input"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $roots $root]} {
      error "eco: no scan chain holds flops of $root, the clock of $name"
    }
    lassign [inst_center $inst] x y
    set best ""
    foreach other [dict get $roots $root] {
      lassign [inst_center $other] other_x other_y
      set span [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $span < $best_span} {
        set best $other
        set best_span $span
      }
    }
    set next_scan [$best findITerm SCD]
    set chain_net [$next_scan getNet]
    $next_scan disconnect
    [$inst findITerm SCD] connect $chain_net
    $next_scan connect [flop_output_net $inst]
    eco_touch $chain_net
    eco_touch [[$inst findITerm Q] getNet]
    set enable [[$best findITerm SCE] getNet]
    lassign [nearest_signal_net $inst SCE $enable] enable_net span
    [$inst findITerm SCE] connect $enable_net
    eco_touch $enable_net
    puts [format "eco: %s joins the chain of %s ahead of %s, %.1f um away" $name $root [$best getName] \
      [microns $best_span]]
  }
}

# Take the wires off every touched net that is still there
proc unroute_touched {} {
  set count 0
  dict for {name unused} $::eco_touched {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    incr count
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $count
}

# Take out the fill cells within a window around each named cell, and return how many
proc clear_fill_around {names fill_masters half_width half_height} {
  set window_x [dbu $half_width]
  set window_y [dbu $half_height]
  set tile [expr {4 * $window_x}]

  # Fill cells by tile
  set tiles [dict create]
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    dict lappend tiles [list [expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]] \
      [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Each window grows until its fill gives the cell room four times over, up to eight times each way
  set taken 0
  set gone [dict create]
  foreach name $names {
    set inst [eco_inst $name]
    lassign [inst_center $inst] x y
    set need [expr {4.0 * [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    for {set scale 1} {$scale <= 8} {set scale [expr {2 * $scale}]} {
      set x_min [expr {$x - $scale * $window_x}]
      set x_max [expr {$x + $scale * $window_x}]
      set y_min [expr {$y - $scale * $window_y}]
      set y_max [expr {$y + $scale * $window_y}]
      set found {}
      set area 0.0
      for {set tx [expr {$x_min / $tile - 1}]} {$tx <= $x_max / $tile} {incr tx} {
        for {set ty [expr {$y_min / $tile - 1}]} {$ty <= $y_max / $tile} {incr ty} {
          if {![dict exists $tiles [list $tx $ty]]} {
            continue
          }
          foreach item [dict get $tiles [list $tx $ty]] {
            lassign $item fill fx0 fy0 fx1 fy1
            if {$fx1 > $x_min && $fx0 < $x_max && $fy1 > $y_min && $fy0 < $y_max} {
              lappend found $item
              if {![dict exists $gone $fill]} {
                set area [expr {$area + double($fx1 - $fx0) * ($fy1 - $fy0)}]
              }
            }
          }
        }
      }
      if {$area >= $need} {
        break
      }
    }
    foreach item $found {
      set fill [lindex $item 0]
      if {![dict exists $gone $fill]} {
        dict set gone $fill 1
        odb::dbInst_destroy $fill
        incr taken
      }
    }
  }
  return $taken
}

# Write the start cells' masters and places, for the later stages to compare against
proc write_start_cells {before file} {
  set channel [open $file w]
  dict for {name entry} $before {
    puts $channel [list $name {*}$entry]
  }
  close $channel
}

# Start cells moved, resized and removed since the ECO's start, logic and fill apart
proc report_start_cells {file fill_masters report} {
  set block [eco_block]
  set counts [dict create]
  foreach kind {logic fill} {
    foreach what {moved resized removed} {
      dict set counts $kind $what 0
    }
  }
  set channel [open $file r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set out [open $report w]
  foreach line $lines {
    lassign $line name master x y
    set kind [expr {$master in $fill_masters ? "fill" : "logic"}]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict set counts $kind removed [expr {[dict get $counts $kind removed] + 1}]
      if {$kind eq "logic"} {
        puts $out "removed $name $master"
      }
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      dict set counts $kind resized [expr {[dict get $counts $kind resized] + 1}]
      if {$kind eq "logic"} {
        puts $out "resized $name $master [[$inst getMaster] getName]"
      }
    }
    if {[$inst getLocation] ne [list $x $y]} {
      dict set counts $kind moved [expr {[dict get $counts $kind moved] + 1}]
      if {$kind eq "logic"} {
        puts $out "moved $name $x $y [$inst getLocation]"
      }
    }
  }
  close $out
  return $counts
}

# Follow each scan chain from its scan input, through buffers, flop by flop to its scan output,
# and write the chains as the stitching stage reports them
proc trace_scan_chains {report_path} {
  set block [eco_block]
  find_clock_sources
  set scan_masters [dict values $::scan_map]
  set total 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      incr total
    }
  }
  set traced 0
  set report [open $report_path w]
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $::scan_in_ports [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend names [$bterm getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    regexp {\[(\d+)\]$} [$bterm getName] -> index
    set flops {}
    set net [$bterm getNet]
    set end ""
    while {1} {
      lassign [next_scan_stop $net $scan_masters] kind found
      if {$kind eq "port"} {
        set end $found
        break
      }
      if {$kind ne "flop"} {
        break
      }
      lappend flops $found
      set net [[$found findITerm Q] getNet]
      if {$net eq "NULL" || [llength $flops] > 100000} {
        break
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    if {$end eq ""} {
      error "flow: chain from [$bterm getName] stops after [llength $flops] flops at [[lindex $flops end] getName]"
    }
    set root [clock_root [[lindex $flops 0] findITerm CLK]]
    foreach flop $flops {
      if {[clock_root [$flop findITerm CLK]] ne $root} {
        error "flow: chain from [$bterm getName] mixes clock roots $root and [clock_root [$flop findITerm CLK]]"
      }
    }
    if {![chain_end_allowed [lindex $flops end]]} {
      error "flow: chain from [$bterm getName] ends on [[lindex $flops end] getName]"
    }
    set line "chain $index root $root length [llength $flops] from [$bterm getName] to $end"
    puts "flow: $line"
    puts $report $line
    foreach flop $flops {
      puts $report "  [$flop getName]"
    }
    incr traced [llength $flops]
  }
  close $report
  if {$traced != $total} {
    error "flow: the chains hold $traced of $total scan flops"
  }
  puts "flow: the chains hold all $total scan flops"
}

# The scan flop (by its SCD pin) or scan output port that a net reaches through buffers and
# inverters alone
proc next_scan_stop {net scan_masters} {
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo] > 0} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[string match $::scan_out_ports [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] eq "SCD" && [$master getName] in $scan_masters} {
        return [list flop $inst]
      }
      if {![$master isBlock] && [is_buffer_master $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return {none ""}
}

# Boxes of the named cells, each grown by a margin, in database units
proc cell_boxes {names margin} {
  set grow [dbu $margin]
  set boxes {}
  foreach name $names {
    set inst [[eco_block] findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  return $boxes
}

# Boxes of the violations in a report of the router, in microns, grown by a margin, in database units.
# A report that is missing, or a violation without its box, stops the flow.
proc violation_boxes {report margin} {
  if {![file exists $report]} {
    error "flow: the router wrote no report of violations, $report"
  }
  set boxes {}
  set kinds 0
  set channel [open $report r]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr kinds
    }
    if {[regexp {bbox = \(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] [dbu [expr {$x1 + $margin}]] [dbu [expr {$y1 + $margin}]]]
    }
  }
  close $channel
  if {$kinds != [llength $boxes]} {
    error "flow: $report lists $kinds violations and [llength $boxes] boxes"
  }
  return $boxes
}

# Boxes in a dictionary of square tiles
proc box_tiles {boxes tile} {
  set tiles [dict create]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        dict lappend tiles "$tx,$ty" $area
      }
    }
  }
  return $tiles
}

# Whether a box overlaps any box in the tiles
proc overlaps_tiles {tiles tile x0 y0 x1 y1} {
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      if {![dict exists $tiles "$tx,$ty"]} {
        continue
      }
      foreach area [dict get $tiles "$tx,$ty"] {
        lassign $area a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold the wiring of every routed signal net that is not free, so that detailed routing routes the
# free nets around it and moves no other wire. A held net's wire is taken off the net, kept as it
# is, and stands in the net's place as special wiring of the same shapes, which the router does not
# route again. Nets without wires are always free, and so is a net with wire in one of the areas:
# each is a list of boxes and the layers that count there, all if none. New cells stand where fill
# stood, under wires that the base routed over the fill, and the router may need room where it
# left violations. Returns what release_held_nets puts back and the names of the nets that areas
# freed.
proc hold_other_nets {free areas} {
  set tile [dbu 5.0]
  set regions {}
  foreach area $areas {
    lassign $area boxes layers
    lappend regions [list [box_tiles $boxes $tile] $layers]
  }
  set held {}
  set freed {}
  set shapes 0
  set walker [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  foreach net [[eco_block] getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set crossing 0
    set boxes {}
    $walker begin $wire
    while {[$walker next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
        lappend boxes [list via $via $x $y]
      } else {
        set layer [[$shape getTechLayer] getName]
        lappend boxes [list box [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach region $regions {
        lassign $region tiles layers
        if {([llength $layers] == 0 || $layer in $layers) && \
            [overlaps_tiles $tiles $tile [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set crossing 1
          break
        }
      }
      if {$crossing} {
        break
      }
    }
    if {$crossing} {
      lappend freed [$net getName]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $boxes {
      if {[lindex $entry 0] eq "via"} {
        lassign $entry kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $entry kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
      incr shapes
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  odb::delete_dbWireShapeItr $walker
  odb::delete_dbShape $shape
  puts "flow: [llength $held] routed nets held as special wiring ($shapes shapes), [dict size $free] free, [llength $freed] more free in [llength $areas] areas"
  return [list $held $freed]
}

# Give each held net its own wire back, unchanged
proc release_held_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    odb::dbWire_attach $wire $net
  }
}

# Route in detail, mending antennas with every cell held until the check is clean. Only the free
# nets, nets without wires and nets whose wires cross the named cells are routed; every other wire
# stays where it is. Where the router finds no way into a pin, the nets that cross the cells on
# more layers and by a wider margin go free, in steps; where it leaves violations, the nets with
# wire near them go free as well, within a margin that grows with each attempt, and it goes on
# from its wires.
proc route_and_mend_antennas {stage rounds free cells} {
  set steps {{0.2 {Metal1}} {0.5 {Metal1 Metal2}} {1.5 {Metal1 Metal2 Metal3}}}
  set report [report_file $stage drc]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Nets without wires now stay free in every attempt, once the router has given them wires
    foreach net [[eco_block] getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL"} {
        dict set free [$net getName] 1
      }
    }
    set step 0
    set near {}
    set routed 0
    set widen 0
    for {set attempt 1} {$attempt <= $::eco_route_attempts} {incr attempt} {
      lassign [lindex $steps $step] margin layers
      set areas [list [list [cell_boxes $cells $margin] $layers]]
      if {[llength $near] > 0} {
        lappend areas [list $near {}]
      }
      lassign [hold_other_nets $free $areas] held freed
      # and so do the nets that an attempt has freed
      foreach name $freed {
        dict set free $name 1
      }
      file delete -force $report
      set failed [catch {detailed_route -output_drc $report -droute_end_iter $::route_iterations} message]
      release_held_nets $held
      if {$failed} {
        if {$step + 1 >= [llength $steps]} {
          error "flow: detailed routing of the ECO stopped ($message) with every step of freed nets"
        }
        incr step
        puts "flow: detailed routing stopped ($message), nets crossing the new cells on more layers go free"
        continue
      }
      incr widen
      set margin [expr {$widen * $::eco_violation_margin}]
      set boxes [violation_boxes $report $margin]
      if {[llength $boxes] > 0} {
        file copy -force $report [report_file $stage drc_round${round}_attempt$attempt]
      }
      if {[llength $boxes] == 0} {
        set routed 1
        break
      }
      puts "flow: [llength $boxes] violations left, nets within $margin um of them go free"
      lappend near {*}$boxes
    }
    if {!$routed} {
      error "flow: detailed routing of the ECO left violations after $attempt attempts"
    }
    set violations [check_antennas -report_file [report_file $stage antennas]]
    puts "flow: antenna round $round, $violations nets over the ratio"
    if {$violations == 0} {
      return 0
    }
    set locked {}
    set present [dict create]
    foreach inst [[eco_block] getInsts] {
      dict set present [$inst getName] 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    repair_antennas $::antenna_diode -ratio_margin $::antenna_margin
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    # The diodes stand where fill stood too
    foreach inst [[eco_block] getInsts] {
      if {![dict exists $present [$inst getName]]} {
        lappend cells [$inst getName]
      }
    }
  }
  return $violations
}
