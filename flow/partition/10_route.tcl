# Partition routing

source flow/common.tcl
source flow/partition/settings.tcl
set timing_corners {slow fast}
set_arrival_corner slow
set clock_tree_built 1
load_design 9_cts

# Route globally, with less room on the crowded lower layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file 10_route congestion]
estimate_parasitics -global_routing
read_constraints
report_clock_slack 10_route_global
report_clock_slack 10_route_global min

# Repair on the global routes, then route again from the legal placement
repair_design
repair_timing -setup -setup_margin $setup_margin
pad_hold $branch_hold_ports branches $hold_margin $hold_pad_cells $hold_pad_rounds -global_routing
pad_hold $endpoint_hold_ports endpoints $endpoint_hold_margin $hold_pad_cells $hold_pad_rounds -global_routing
set held [fanout_cone $endpoint_hold_ports]
set_dont_touch $held
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $held
detailed_placement
check_placement -report_file_name [report_file 10_route placement]
global_route -congestion_report_file [report_file 10_route congestion]

# Mend antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file [report_file 10_route global_antennas]

# Decap where the grid sags, before detailed routing, so that it sits clear of the wires
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
check_placement -report_file_name [report_file 10_route placement]

# Route in detail
detailed_route -output_drc [report_file 10_route drc] -droute_end_iter $route_iterations
check_antennas -report_file [report_file 10_route antennas]

save_design 10_route
