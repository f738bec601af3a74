# fca_top constraints

# Sign-off names its mode (func or shift). Synthesis and the layout flow read
# this file without one and get the functional clocks with scan_en left free.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "fca_top.sdc: unknown mode $mode"
}

set fast_period 7.407
set fast_uncertainty 0.223
if {$mode eq "shift"} {
  set fast_period 40.0
  set fast_uncertainty 1.2
}

set half_gate u_divider.u_half_gate.u_cell
set quarter_gate u_divider.u_quarter_gate.u_cell

# Fast clock
create_clock -name clk_fast -period $fast_period [get_ports clk]
set_clock_uncertainty -setup $fast_uncertainty [get_clocks clk_fast]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fast]

# Divided clocks
if {$mode ne "shift"} {
  # Declare the half clock on its divider gate. The gate passes the fast edge
  # after each enabled cycle, so its output is one fast high phase every two
  # fast periods. Its only arc is CLK to GCLK, so the latency is never traced
  # through the counter that drives GATE.
  create_generated_clock -name clk_half -source [get_ports clk] -master_clock clk_fast \
    -edges {1 2 5} [get_pins $half_gate/GCLK]
  set_clock_uncertainty -setup 0.445 [get_clocks clk_half]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

  # Declare the quarter clock on its divider gate, one fast high phase every
  # four fast periods. It clocks only the partitions.
  create_generated_clock -name clk_quarter -source [get_ports clk] -master_clock clk_fast \
    -edges {1 2 9} [get_pins $quarter_gate/GCLK]
  set_clock_uncertainty -setup 0.889 [get_clocks clk_quarter]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_quarter]
}

# Register clock
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "shift"} {
  # Hold scan_mode high in shift, so both divider gates pass every fast edge and
  # every reset synchronizer passes its reset port through.
  set_case_analysis 1 [get_ports scan_mode]
  # Hold scan_en high in shift, so every scan flop takes its scan input.
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold scan_mode low outside shift, so the dividers divide and the reset
  # synchronizers drive the resets.
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  # Hold scan_en low in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
}

# Forwarded address bit
# An inner partition clears bit 8 of every access that it forwards west, so
# the outer partitions' cfg_addr[8] is constant. Their timing view gives the
# tied output no arc, so the constant is stated here.
set_case_analysis 0 [get_pins {u_partition0/cfg_addr[8] u_partition2/cfg_addr[8]}]

# Port drive and load
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports by clock root. The layout flow puts the register clock's chain
# on port 15 and the fast clock root's chains on ports 8 to 14, and passes
# ports 0 to 7 to the partitions.
set fast_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set fast_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set register_scan_input [get_ports {scan_in[15]}]
set register_scan_output [get_ports {scan_out[15]}]

if {$mode eq "shift"} {
  set fast [at_mean_arrival clk_fast]
  set register [at_mean_arrival clk_reg]

  # Tester ports on the register clock
  set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
  set register_outputs [get_ports {reg_ack reg_rdata[*]}]
  set_input_delay {*}$register -max 16.0 $register_inputs
  set_input_delay {*}$register -min 0.0 $register_inputs
  set_output_delay {*}$register -max 16.0 $register_outputs
  set_output_delay {*}$register -min 0.0 $register_outputs

  set_input_delay {*}$register -max 16.0 $register_scan_input
  set_input_delay {*}$register -min 0.0 $register_scan_input
  set_output_delay {*}$register -max 16.0 $register_scan_output
  set_output_delay {*}$register -min 0.0 $register_scan_output

  # Time the reset ports as tester inputs in shift. scan_mode passes them
  # straight to the clear of every register, which keeps its recovery and
  # removal checks against the shift clocks.
  set_input_delay {*}$register -max 16.0 [get_ports rst_reg_n]
  set_input_delay {*}$register -min 0.0 [get_ports rst_reg_n]
  set_input_delay {*}$fast -max 16.0 [get_ports rst_n]
  set_input_delay {*}$fast -min 0.0 [get_ports rst_n]

  # Tester ports on the shift clock
  set shift_inputs [concat [get_ports {in_valid[*] in_sample[*] in_channel[*] frame_sync}] $fast_scan_inputs]
  set shift_outputs [concat [get_ports {in_ready[*] in_phase[*] out_i[*] out_q[*] out_valid}] $fast_scan_outputs]
  set_input_delay {*}$fast -max 16.0 $shift_inputs
  set_input_delay {*}$fast -min 0.0 $shift_inputs
  set_output_delay {*}$fast -max 16.0 $shift_outputs
  set_output_delay {*}$fast -min 0.0 $shift_outputs
} else {
  set fast [at_mean_arrival clk_fast]
  set quarter [at_mean_arrival clk_quarter]
  set register [at_mean_arrival clk_reg]

  # Ingress, west edge
  set ingress_inputs [get_ports {in_valid[*] in_sample[*] in_channel[*]}]
  set ingress_outputs [get_ports {in_ready[*] in_phase[*]}]
  set_input_delay {*}$quarter -max 14.8 $ingress_inputs
  set_input_delay {*}$quarter -min 0.0 $ingress_inputs
  set_output_delay {*}$quarter -max 14.8 $ingress_outputs
  set_output_delay {*}$quarter -min 0.0 $ingress_outputs

  # Feeder output and frame sync, east edge
  set feeder_outputs [get_ports {out_i[*] out_q[*] out_valid}]
  set_output_delay {*}$fast -max 3.3 $feeder_outputs
  set_output_delay {*}$fast -min 0.0 $feeder_outputs
  set_input_delay {*}$fast -max 3.7 [get_ports frame_sync]
  set_input_delay {*}$fast -min 0.0 [get_ports frame_sync]

  # Register port, south edge
  set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
  set register_outputs [get_ports {reg_ack reg_rdata[*]}]
  set_input_delay {*}$register -max 16.0 $register_inputs
  set_input_delay {*}$register -min 0.0 $register_inputs
  set_output_delay {*}$register -max 16.0 $register_outputs
  set_output_delay {*}$register -min 0.0 $register_outputs
}

# Scan ports outside shift
if {$mode ne "shift"} {
  # Give the scan ports the shift budget's 40% of the period. In flow the
  # chains are timed at the functional clocks, so that shift paths get hold
  # repair. In func scan_en disables every scan input.
  set scan_budget [expr {0.4 * $fast_period}]
  set_input_delay {*}$fast -max $scan_budget $fast_scan_inputs
  set_input_delay {*}$fast -min 0.0 $fast_scan_inputs
  set register_scan_budget [expr {0.4 * 40.0}]
  set_input_delay {*}$register -max $register_scan_budget $register_scan_input
  set_input_delay {*}$register -min 0.0 $register_scan_input
}
if {$mode ne "shift"} {
  # Time the chain tails with the same budgets. Each leaves a flop through a
  # buffer, so the budget costs nothing.
  set_output_delay {*}$fast -max $scan_budget $fast_scan_outputs
  set_output_delay {*}$fast -min 0.0 $fast_scan_outputs
  set_output_delay {*}$register -max $register_scan_budget $register_scan_output
  set_output_delay {*}$register -min 0.0 $register_scan_output
}
if {$mode eq "flow"} {
  # Leave scan_en untimed in the flow. It switches only while the clocks are
  # stopped between shift and capture.
  set_false_path -from [get_ports scan_en]
}

# Asynchronous reset ports
set reset_ports [get_ports {rst_n rst_reg_n}]
if {$mode eq "flow"} {
  # Bound every path from the ports in the flow. With scan_mode free this
  # adds only the six bypass inputs of the synchronizers to the clear pins
  # below, and sign-off's modes time those by case analysis.
  set_max_delay $fast_period -ignore_clock_latency -from $reset_ports
  set_false_path -hold -from $reset_ports
} else {
  set reset_clears [get_pins u_reset_control.*/RESET_B]
  if {$mode eq "func"} {
    # Bound each reset release to one fast period, so that it settles before
    # the next edge of every synchronizer that it clears. The bound ends at
    # the synchronizers' own clear pins, so that no register cleared through
    # their scan bypass shares it.
    set_max_delay $fast_period -ignore_clock_latency -from $reset_ports -to $reset_clears
  }

  # Check no removal at the synchronizers' own clear pins. Both ports are
  # asynchronous by specification, and the two stages resolve a release
  # that falls on a clock edge.
  set_false_path -hold -from $reset_ports -to $reset_clears
}

# Register clock crossings
if {$mode ne "shift"} {
  # Bound every path between the register and half clocks to one half period.
  # The request, busy and acknowledge levels cross through two-stage
  # synchronizers, the held address, data and read data stay still while
  # those levels pass (assertion hold_stable in fca_top_reg_bridge), and the
  # reset crossings end on reset synchronizers. The clocks are asynchronous,
  # so no hold check applies.
  set_max_delay 14.814 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_half]
  set_max_delay 14.814 -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks clk_reg]
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_half]
  set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_reg]
}
