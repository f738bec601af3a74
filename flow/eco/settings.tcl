# ECO layout settings

# Start from the 6-tap top's final layout
set base_dir [flow_env FLOW_ECO_BASE build/top-taps6]
set edits_file [flow_env FLOW_ECO_EDITS $results_dir/eco_edits.tcl]

# New loads join nets with fewer loads than this, one under the kit's fanout limit of eight: timing
# repair counted a scan enable net that the ECO brought to eight as over it
set eco_fanout 7

# New cells start where their neighbours pull them, in this many rounds, the changed registers
# with this weight against one for a signal's driver
set eco_place_rounds 20
set eco_endpoint_weight 8
# and this far clear of a macro, a partition or a placement blockage
set eco_macro_clearance 2.0

# Share of TopMetal1 that global routing takes from the ECO's nets over each SRAM
set eco_macro_route_adjustment {TopMetal1 0.9}

# Antenna repair and detailed routing alternate until clean, at most this often
set eco_antenna_rounds 3

# Timing repair of the ECO's own cells on the extracted layout
set eco_setup_target 0.05
set eco_hold_target 0.03
set eco_hold_cell sg13g2_dlygate4sd1_1

# New loads further than the isolation distance from a signal, or on full nets, share a buffer,
# unless the signal's driver has this much setup slack before the new loads join it and they lie
# within the reach: the branch then joins the net itself
set eco_buffer sg13g2_buf_2
set eco_isolation 30.0
set eco_direct_slack 1.5
set eco_direct_reach 100.0

# A new gate with a load beyond a macro drives it through this buffer, beside the gate
set eco_drive_buffer sg13g2_buf_4

# Repair of the ECO's cells on placement estimates, judged on extraction after each round
set eco_repair_rounds 3
set eco_setup_margin 0.3

# Detailed routing holds every wire that the ECO does not touch; where it leaves violations, the
# nets with wire within this distance of them, times the attempt, are routed again too
set eco_violation_margin 4.0
set eco_route_attempts 8
