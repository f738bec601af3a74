# Top antenna procedures

# Put a diode beside each switching input of the partitions and beside each cell input that a
# partition drives. The partition's abstract has no antenna values, so the router's own check
# can't see a long top wire that reaches a gate inside it, or a partition driver that only a high
# layer joins to a top gate. Each diode stands a few microns outside the pin's edge of the
# partition, in the channel rows or the strips, and legalizing moves it to the nearest free site.
proc place_partition_diodes {master offset} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $master]
  set count 0
  foreach partition [instances_of $::partition_master] {
    set box [$partition getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$partition getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        if {[tied_net $net]} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set side [expr {$x > $center_x ? 1 : -1}]
        set targets [list [list [expr {$x + $side * [dbu $offset]}] $y]]
      } else {
        set targets {}
        foreach load [$net getITerms] {
          set load_master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$load_master isBlock] && [$load_master getType] ne "CORE_ANTENNACELL"} {
            lappend targets [inst_center [$load getInst]]
          }
        }
      }
      # The clock trunk's nets are dont_touch: open each for its diode alone
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      foreach target $targets {
        set diode [odb::dbInst_create $block $diode_master partition_diode_$count]
        [$diode findITerm A] connect $net
        $diode setLocation {*}$target
        $diode setPlacementStatus PLACED
        incr count
      }
      $net setDoNotTouch $kept
    }
  }
  global_connect
  puts "flow: $count antenna diodes beside the partitions"
}
