# Timing repair of the ECO's own cells on the extracted layout

source flow/common.tcl
source flow/scan.tcl
source flow/top/clock.tcl
source flow/top/eco.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl
source flow/eco/settings.tcl
source flow/eco/eco.tcl
set timing_corners {slow fast}
set clock_tree_built 1
load_design 12_eco
read_corner_spef $results_dir/12_eco.spef $timing_corners
read_constraints
report_clock_slack 12_hold_before
report_clock_slack 12_hold_before min

# Only the ECO's cells and nets may change: every other cell and net is kept as it stands
proc read_names {file} {
  set channel [open $file r]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}
set eco_cells [read_names [report_file 12_eco added]]
set eco_nets [dict create]
foreach name [read_names [report_file 12_eco rerouted]] {
  dict set eco_nets $name 1
}
set free [dict create]
foreach name $eco_cells {
  dict set free $name 1
}
set held_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $free [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $eco_nets [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
puts "flow: [llength $eco_cells] ECO cells and [dict size $eco_nets] nets free, [llength $held_cells] cells and [llength $held_nets] nets held"

# Signal nets with pins and no wires
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" && \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

# Repair on estimated wires, round after round, until the extracted layout keeps the targets. Where
# the released layout itself reads below a target, it only has to keep the released slack: its own
# paths are held, and repairing the ECO's cells for them only moved wires.
set channel [open [report_file 12_eco base_slack] r]
lassign [read $channel] base_setup base_hold
close $channel
set setup_goal [expr {min($eco_setup_target, $base_setup)}]
set hold_goal [expr {min($eco_hold_target, $base_hold)}]
puts [format "flow: repair to setup %.3f ns and hold %.3f ns, the released layout reads %.3f and %.3f" \
  $setup_goal $hold_goal $base_setup $base_hold]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  if {[worst_slack -max] >= $setup_goal && [worst_slack -min] >= $hold_goal} {
    break
  }
  set snapshot [placement_snapshot]
  estimate_parasitics -placement
  limit_routes_over_macros {*}$eco_macro_route_adjustment
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_target
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || \
        [dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      lappend changed $name
      if {![dict exists $free $name]} {
        dict set free $name 1
        lappend eco_cells $name
      }
    }
  }
  # A round that changed no cell may still have taken wires off: route those nets again
  if {[llength $changed] == 0} {
    puts "flow: repair round $round changed nothing"
    global_route -end_incremental
    if {[unrouted_nets] > 0} {
      route_and_mend_antennas 12_hold $eco_antenna_rounds $eco_nets $eco_cells
    }
    break
  }

  # Make room around the cells that the repair added, resized or moved, where fill stood
  set fill_taken [clear_fill_around $changed $fill_cells 20.0 [expr {3 * $row_height}]]
  place_changed_cells $changed
  check_placement -report_file_name [report_file 12_hold_round$round placement]
  set rerouted [unroute_changed $snapshot]
  global_route -end_incremental -congestion_report_file [report_file 12_hold congestion]
  set violations [route_and_mend_antennas 12_hold $eco_antenna_rounds $eco_nets $eco_cells]
  filler_placement $fill_cells
  global_connect
  puts "flow: repair round $round, [llength $changed] cells added, resized or moved, $fill_taken fill cells taken out, $rerouted nets routed again, $violations antenna nets"

  # Judge the round on extraction
  set spef $results_dir/12_hold.spef
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  read_corner_spef $spef $timing_corners
  read_constraints
  report_clock_slack 12_hold_round$round
  report_clock_slack 12_hold_round$round min
}
check_placement -report_file_name [report_file 12_hold placement]

# Release what the repair held, so that the layout keeps the released top's own kept cells alone
foreach name $held_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $held_nets {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
set counts [report_start_cells [report_file 12_eco start_cells] $fill_cells [report_file 12_hold start_changes]]
puts "flow: start cells of the released layout: $counts"
if {[dict get $counts logic moved] > 0} {
  error "flow: start cells moved: $counts"
}

# Trace the scan chains, new flops included
trace_scan_chains [report_file 12_hold chains]

# Write the final layout, netlist and parasitics
save_design 12_hold
write_verilog $results_dir/12_hold.v
set spef $results_dir/12_hold.spef
extract_parasitics -ext_model_file $rcx_rules
write_spef $spef
foreach {from to} {12_hold.def final.def 12_hold.odb final.odb 12_hold.v final.v 12_hold.spef final.spef} {
  file copy -force $results_dir/$from $results_dir/$to
}
foreach corner {slow typ fast} {
  scaled_spef $results_dir/final.spef $design $corner
}
read_corner_spef $spef $timing_corners
read_constraints
report_stage 12_hold
report_clock_tree 12_hold
report_partition_clock 12_hold
puts [format "flow: setup %.3f ns, hold %.3f ns (before repair %.3f and %.3f), wrote $results_dir/final.def and final.v" \
  [worst_slack -max] [worst_slack -min] $setup_before $hold_before]
