# Synthesis of one level

# Words: level, output folder, source files
set design [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
if {$design ni {fca_partition fca_top}} {
  error "synth.tcl: level fca_partition or fca_top expected, got '$design'"
}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out
puts "synthesis: $design into $out with $threads threads"

set_thread_count $threads

# Read the slow corner, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Estimate wires from the process, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Bar scan flops, latches, delay cells and three-state drivers
# Scan flops and hold delays come from the layout flow, and no latch is designed.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1}

# Name the resets
if {$design eq "fca_top"} {
  set_reset_inputs {rst_n rst_reg_n}
} else {
  set_reset_inputs rst_n
}

# Keep every register of the text with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Tie each constant output on its own, so the scan outputs stay free to stitch
set_tie_cells -per_port

# Gate register groups with an enable
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

# Read the design, partitions as black boxes at the top
if {$design eq "fca_top"} {
  set taps 4
  if {[info exists ::env(TAPS)]} {
    set taps $::env(TAPS)
  }
  puts "synthesis: TAPS = $taps"
  read_rtl -top fca_top -blackbox fca_partition -parameter TAPS=$taps $sources
} else {
  read_rtl -top fca_partition $sources
}

# Read the constraints of the layout flow
read_sdc -read_dir /opt/signoff constraints/$design.sdc

# Leave the layout room on the fast clock
# Synthesis sizes each path just to its clock, and the halfband sums then
# placed 8 ps short and later missed by 0.1 ns on global routes, so the fast clock gets 1.0 ns
# more setup uncertainty here.
if {$design eq "fca_top"} {
  set_clock_uncertainty -setup 1.223 [get_clocks clk_fast]
}

# Build, with inner stages for the equivalence check
synthesize -stages $out/stages

# Report
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_memories > $out/memories.rpt

# Report the worst path captured by each clock
file delete $out/clocks.rpt
foreach clock [lmap one [all_clocks] {get_name $one}] {
  set channel [open $out/clocks.rpt a]
  puts $channel "Capturing clock $clock"
  close $channel
  report_checks -to [get_clocks $clock] -path_count 1 -format end >> $out/clocks.rpt
}
write_netlist $out/synth_gates.v
write_hints $out/hints
puts "synthesis: wrote $out/synth_gates.v"
