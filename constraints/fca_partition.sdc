# fca_partition constraints

# Sign-off names its mode (func or shift). Synthesis and the layout flow read
# this file without one and get the functional clock with scan_en left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "fca_partition.sdc: unknown mode $mode"
}

set quarter_period 29.628
set quarter_uncertainty 0.889
if {$mode eq "shift"} {
  set quarter_period 40.0
  set quarter_uncertainty 1.2
}

# Quarter clock
create_clock -name clk_quarter -period $quarter_period [get_ports clk]
set_clock_uncertainty -setup $quarter_uncertainty [get_clocks clk_quarter]
set_clock_uncertainty -hold 0.05 [get_clocks clk_quarter]

# Fast clock of the top's launching registers
if {$mode ne "shift"} {
  create_clock -name clk_fast -period 7.407
  set_clock_uncertainty -setup 0.223 [get_clocks clk_fast]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "shift"} {
  # Hold scan_en high in shift, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
}
if {$mode eq "func"} {
  # Hold scan_en low in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

set quarter [at_mean_arrival clk_quarter]

if {$mode eq "shift"} {
  # Tester ports on the shift clock
  set shift_inputs [get_ports {rst_n slot_sync in_valid in_sample[*] in_channel[*]
    cascade_in_valid cascade_in_i[*] cascade_in_q[*] cfg_req cfg_write cfg_addr[*]
    cfg_wdata[*] cfg_fwd_ack cfg_fwd_rdata[*] scan_in[*]}]
  set_input_delay {*}$quarter -max 16.0 $shift_inputs
  set_input_delay {*}$quarter -min 0.0 $shift_inputs
  set_output_delay {*}$quarter -max 16.0 [all_outputs]
  set_output_delay {*}$quarter -min 0.0 [all_outputs]
} else {
  # Count the fast launch from the quarter registers' mean arrival, as
  # at_mean_arrival does for a real clock. A session with several corners
  # names the one to take in ::arrival_corner.
  set quarter_corner {}
  if {[info exists ::arrival_corner]} {
    set quarter_corner $::arrival_corner
  }
  set arrival [mean_clock_arrival clk_quarter {*}$quarter_corner]
  if {$arrival != 0.0} {
    set_clock_latency -source $arrival [get_clocks clk_fast]
  }

  # Ingress, west edge
  set ingress_inputs [get_ports {in_valid in_sample[*] in_channel[*]}]
  set ingress_outputs [get_ports {in_ready in_phase}]
  set_input_delay {*}$quarter -max 16.3 $ingress_inputs
  set_input_delay {*}$quarter -min -0.3 $ingress_inputs
  set_output_delay {*}$quarter -max 16.3 $ingress_outputs
  set_output_delay {*}$quarter -min -0.3 $ingress_outputs

  # Cascade from the west neighbour and output stream
  set cascade_inputs [get_ports {cascade_in_valid cascade_in_i[*] cascade_in_q[*]}]
  set stream_outputs [get_ports {out_valid out_first out_i[*] out_q[*]}]
  set_input_delay {*}$quarter -max 12.8 $cascade_inputs
  set_input_delay {*}$quarter -min -0.55 $cascade_inputs
  set_output_delay {*}$quarter -max 16.7 $stream_outputs
  set_output_delay {*}$quarter -min 0.0 $stream_outputs

  # Configuration link from the east
  set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
  set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
  set_input_delay {*}$quarter -max 17.7 $config_inputs
  set_input_delay {*}$quarter -min -0.8 $config_inputs
  set_output_delay {*}$quarter -max 17.0 $config_outputs
  set_output_delay {*}$quarter -min 0.0 $config_outputs

  # Configuration link to the west neighbour
  set forward_inputs [get_ports {cfg_fwd_ack cfg_fwd_rdata[*]}]
  set forward_outputs [get_ports {cfg_fwd_req cfg_fwd_write cfg_fwd_addr[*] cfg_fwd_wdata[*]}]
  set_input_delay {*}$quarter -max 12.5 $forward_inputs
  set_input_delay {*}$quarter -min -0.55 $forward_inputs
  set_output_delay {*}$quarter -max 11.8 $forward_outputs
  set_output_delay {*}$quarter -min 0.0 $forward_outputs

  # Slot sync and reset from the top's fast registers
  set fast_inputs [get_ports {slot_sync rst_n}]
  set_input_delay -clock clk_fast -max 2.8 $fast_inputs
  set_input_delay -clock clk_fast -min -0.55 [get_ports slot_sync]
  set_input_delay -clock clk_fast -min -0.8 [get_ports rst_n]
}

# Scan ports outside shift
if {$mode ne "shift"} {
  # Give the scan ports the shift budget's 40% of the period. In flow the
  # chains are timed at the quarter clock, so that shift paths get hold
  # repair. In func scan_en disables every scan input.
  set scan_budget [expr {0.4 * $quarter_period}]
  set_input_delay {*}$quarter -max $scan_budget [get_ports {scan_in[*]}]
  set_input_delay {*}$quarter -min 0.0 [get_ports {scan_in[*]}]
}
if {$mode ne "shift"} {
  # Time the chain tails with the same budget. Each leaves a flop through a
  # buffer, so the budget costs nothing.
  set_output_delay {*}$quarter -max $scan_budget [get_ports {scan_out[*]}]
  set_output_delay {*}$quarter -min 0.0 [get_ports {scan_out[*]}]
}
if {$mode eq "flow"} {
  # Leave scan_en untimed in the flow. It switches only while the clocks are
  # stopped between shift and capture.
  set_false_path -from [get_ports scan_en]
}
