# Top timing on the partitions' views

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "timing: $name is not set"
  }
  return $default
}

set corner [setting TIMING_CORNER]
set mode [setting SIGNOFF_MODE func]
set output_dir [setting TIMING_DIR]
file mkdir $output_dir
if {$mode ni {func shift}} {
  error "timing: unknown mode $mode"
}
if {[info exists ::env(TIMING_BREAK_CLOCK)] && $::env(TIMING_BREAK_CLOCK) ne ""} {
  puts "timing: FAIL, the bad clock input is a flat timing run, not one on the views"
  exit 1
}
puts "timing: corner $corner, mode $mode, partitions as their views"

# Read the corner's cells and the top's memories, whose fast view is at -55 C, and the partition's
# view of the mode, as the top's view stages link it
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
set view [setting TIMING_VIEW_DIR]/fca_partition_[expr {$mode eq "shift" ? "shift_" : ""}]$corner.lib
if {![file exists $view]} {
  puts "timing: FAIL, no partition view $view"
  exit 1
}
read_liberty $view

# Link the top's netlist with the view in every copy
read_verilog [setting TIMING_TOP_NETLIST]
link_design fca_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fca_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "timing: found [llength $partitions] partition instances, not 4"
}
puts "timing: linked fca_top with [llength [get_cells *]] instances, partitions $partitions on [file tail $view]"

# Read the top's SPEF scaled for the corner
source flow/parasitics.tcl
set top_spef [setting TIMING_TOP_SPEF]
if {![file exists $top_spef]} {
  puts "timing: FAIL, no top parasitics $top_spef"
  exit 1
}
read_scaled_spef $top_spef fca_top $corner

# Read the mode's constraints behind the tree, and propagate every clock
set ::clock_tree_built 1
read_sdc constraints/fca_top.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts "timing: clocks propagated"

# Paths into a partition end at its view's input pins, the clock aside. Paths out start at its
# clock pin and pass an output pin.
set into_pins {}
set out_pins {}
foreach partition $partitions {
  foreach pin [get_pins -filter "direction == input" $partition/*] {
    if {[get_full_name $pin] ne "$partition/clk"} {
      lappend into_pins $pin
    }
  }
  lappend out_pins {*}[get_pins -filter "direction == output" $partition/*]
}
set into_option -to
set into_inside 0

# Report and judge every row
set estimate {}
set table_name views
set title "view timing, corner $corner, mode $mode, partitions on [file tail $view], top parasitics"
source [file join [file dirname [info script]] timing_table.tcl]
