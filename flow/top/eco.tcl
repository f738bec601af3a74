# Top ECO procedures

# The next larger drive of a cell in its family (sg13g2_nand2_1 to sg13g2_nand2_2), or empty
proc larger_drive {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${family}*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $family](\\d+)\$" $name -> other] && $other > $drive && \
        ($best eq "" || $other < $best)} {
      set best $other
    }
  }
  return [expr {$best eq "" ? "" : "$family$best"}]
}

# Give a larger drive to each cell on the late paths whose output edge is slow, one round at a
# time, the parasitics staying as extracted. Returns the instances changed.
proc upsize_late_paths {target slew rounds} {
  set changed {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set picked [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 100 \
        -endpoint_path_count 1] {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        set master [get_name [get_lib_cells -of_objects $inst]]
        if {[get_property $pin slew_max] < $slew || [dict exists $picked $name] || \
            [[sta::sta_to_db_inst $inst] isDoNotTouch] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
          continue
        }
        set larger [larger_drive $master]
        if {$larger ne ""} {
          dict set picked $name $larger
        }
      }
    }
    if {[dict size $picked] == 0} {
      break
    }
    dict for {name larger} $picked {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$larger] 0]
      lappend changed $name
    }
    puts [format "flow: round %d, %d cells given a larger drive, setup %.3f ns" $round [dict size $picked] \
      [worst_slack -max]]
  }
  return [lsort -unique $changed]
}

# Take the wires off every net at a cell that is new, resized or moved since the snapshot
proc unroute_changed {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $touched]
}

# Take out the fill cells alone. The kit's decap cells are spacers too, and the router's own
# filler removal took all 755 of them out of the 6-tap top's first ECO.
proc remove_fill_cells {masters} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "flow: $removed fill cells taken out"
}

# Legalize with every other cell held, so that only the cells in the list move. Left free, the
# legalizer moved 90 decap cells and the port buffers of the 6-tap top, some by 88 um.
proc place_changed_cells {changed} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc placement_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}
