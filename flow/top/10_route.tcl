# Top routing

source flow/common.tcl
source flow/top/clock.tcl
source flow/top/antenna.tcl
source flow/top/settings.tcl
set timing_corners {slow fast}
set clock_tree_built 1
load_design 9_cts

# Protect the gates on both sides of the partitions' pins
place_partition_diodes $antenna_diode $diode_offset
detailed_placement

# Route globally, with less room on the crowded lower layers. The congestion report is written
# only once a route of this session has left gcell edges over capacity, so an earlier run's report
# goes first. The router's own options come from the environment (mk/flow.mk): at 4 taps, routes
# whose upper wires were let off their tracks left one edge below a state memory's pin face a
# track over capacity into detailed routing, and routes kept on their tracks clear it.
set global_route_options [flow_env FLOW_GLOBAL_ROUTE_OPTIONS ""]
file delete -force [report_file 10_route congestion]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Log the worst setup slack into the watched registers (route_watch), to follow them through the
# repair rounds
proc report_watched_slack {label} {
  set pins [get_pins -quiet -hierarchical $::route_watch]
  set path_end [lindex [find_timing_paths -path_delay max -to $pins] 0]
  if {$path_end eq ""} {
    error "flow: no setup path into $::route_watch"
  }
  puts [format "flow: %s worst setup into %s %.3f ns at %s" $label $::route_watch [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]
}

global_route {*}$global_route_options -congestion_report_file [report_file 10_route congestion]
estimate_parasitics -global_routing
read_constraints
report_clock_slack 10_route_global
report_clock_slack 10_route_global min
report_watched_slack global

# Balance the partitions' and the register port's clocks again on the routes, which run the long
# trunk faster than the estimate did
set clock_cells [lmap cell [get_cells quarter_leaf*] {get_full_name $cell}]
lappend clock_cells {*}[equalize_partition_columns $clock_cells $clock_delay_cell slow $clock_tolerance \
  -global_routing]
lappend clock_cells {*}[balance_partition_clock $quarter_gate_name/CLK slow $partition_lag $clock_delay_cell \
  $clock_tolerance -global_routing]
lappend clock_cells {*}[align_port_clock clk_reg clk_reg slow $clock_delay_cell $clock_tolerance -global_routing]
fix_clock_cells $clock_cells

# Hold each logic gate's and data buffer's load to what it charges within the load time, on the
# global routes. A two-input NAND of the halfband's partial sum drove 0.13 pF round a state memory,
# within every limit of the kit, and took 0.6 ns, and a buffer of the repair on the same sums drove
# 0.1 pF from its smallest size. Clock nets keep the tree's own limits. The limits stay in this
# session alone.
if {$gate_load_time > 0} {
  set drive_resistance [dict create]
  set limited_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set port [$master getName]/[[$iterm getMTerm] getName]
      if {![dict exists $drive_resistance $port]} {
        dict set drive_resistance $port [get_property [lindex [get_lib_pins */$port] 0] drive_resistance]
      }
      set_max_capacitance [expr {$gate_load_time / [dict get $drive_resistance $port]}] \
        [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      incr limited_pins
    }
  }
  puts [format "flow: loads of %d gate outputs held to %.2f ns of their drive" $limited_pins $gate_load_time]
}

# Repair on the global routes, and route again only the nets that the repair and legalizing
# touched. A full second route shifted the critical halfband paths by up to 1.2 ns. The new routes
# undo part of each repair, so repeat until setup holds a margin for detailed routing on them.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental {*}$global_route_options -congestion_report_file [report_file 10_route congestion]
  estimate_parasitics -global_routing
  report_clock_slack 10_route_round$round
  report_clock_slack 10_route_round$round min
  report_watched_slack round$round
  if {[worst_slack -max] >= $route_setup_kept && [worst_slack -min] >= 0.0} {
    break
  }
}
check_placement -report_file_name [report_file 10_route placement]
report_partition_clock 10_route_repaired

# Mend antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file [report_file 10_route global_antennas]

# Decap where the grid sags, before detailed routing, so that it sits clear of the wires
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement -report_file_name [report_file 10_route placement]

# Route in detail only on a design that nearly meets timing
set worst [worst_slack -max]
if {$worst < -$route_slack_limit} {
  error [format "flow: setup slack %.3f ns at global route, past %.3f" $worst -$route_slack_limit]
}
detailed_route -output_drc [report_file 10_route drc] -droute_end_iter $route_iterations
check_antennas -report_file [report_file 10_route antennas]

save_design 10_route
