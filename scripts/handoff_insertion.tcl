# Clock insertion delay from the hand-off views

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "handoff: $name is not set"
  }
  return $default
}

set folder [setting HANDOFF_DIR]
set mode [setting HANDOFF_MODE]
set sdc_corner [setting HANDOFF_CORNER]
set output [setting HANDOFF_OUTPUT]
puts "handoff: insertion delay in $mode at the $sdc_corner corner"

# Read the kit's cells and memories, the partition's view of the mode and corner and the top's
# netlist, parasitics scaled for the corner and constraints
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $sdc_corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $sdc_corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
set partition_view $folder/fca_partition/fca_partition_[dict get {func {} shift shift_} $mode]$sdc_corner.lib
read_liberty $partition_view
read_verilog $folder/fca_top/fca_top.v
link_design fca_top
source flow/parasitics.tcl
read_scaled_spef $folder/fca_top/fca_top.spef fca_top $sdc_corner
puts "handoff: fca_top.spef with its capacitance scaled for the $sdc_corner corner"
read_sdc $folder/fca_top/fca_top_$mode.sdc

# Take the partition's own tree from the clock-tree paths of its view, interpolated at the slew
# that each partition's clock pin sees
proc liberty_table {text template_name} {
  set pattern [string map [list @NAME@ $template_name] {lu_table_template\(@NAME@\)\s*\{[^\}]*index_1\("([^"]+)"}]
  if {![regexp $pattern $text -> index]} {
    error "handoff: no template $template_name in the partition's view"
  }
  return [split $index ,]
}

proc clock_tree_path {view kind} {
  set handle [open $view r]
  set text [read $handle]
  close $handle
  set clock_pin [string first {pin("clk")} $text]
  set pattern [string map [list @KIND@ $kind] {timing_type\s*:\s*@KIND@_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
  if {$clock_pin < 0 || ![regexp -start $clock_pin $pattern $text -> template values]} {
    return {}
  }
  return [list [liberty_table $text $template] [split $values ,]]
}

proc interpolate {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set internal_min [clock_tree_path $partition_view min]
set internal_max [clock_tree_path $partition_view max]
if {$internal_min eq "" || $internal_max eq ""} {
  puts "handoff: FAIL, $partition_view gives clk no clock-tree path"
  exit 1
}

# Clock port of a clock, through the divider gate for a generated one
proc clock_port {clock} {
  set source [lindex [get_property $clock sources] 0]
  if {![$clock is_generated]} {
    return [get_full_name $source]
  }
  foreach pin [get_pins -of_objects [$source instance] -filter "direction == input"] {
    foreach master [get_property $pin clocks] {
      if {![$master is_generated]} {
        return [get_full_name [lindex [get_property $master sources] 0]]
      }
    }
  }
  error "handoff: no clock port found for [get_name $clock]"
}

# Earliest and latest rising arrival at every sink, by clock port and level
set found [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [$pin instance]
  set level [expr {[get_property $instance ref_name] eq "fca_partition" ? "partition" : "top"}]
  foreach clock [get_property $pin clocks] {
    set source [clock_port $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    if {$level eq "partition"} {
      set early [expr {$early + [interpolate $internal_min [get_property $pin slew_min_rise]]}]
      set late [expr {$late + [interpolate $internal_max [get_property $pin slew_max_rise]]}]
    }
    set key [list $source [get_name $clock] $level]
    if {[dict exists $found $key]} {
      lassign [dict get $found $key] count low high
      dict set found $key [list [incr count] [expr {min($low, $early)}] [expr {max($high, $late)}]]
    } else {
      dict set found $key [list 1 $early $late]
    }
  }
}

set file [open $output w]
foreach key [lsort [dict keys $found]] {
  lassign $key port clock level
  lassign [dict get $found $key] count low high
  set basis [expr {$level eq "partition" ? "partition clock pin and the clock-tree path of [file tail $partition_view]" : "clock pins"}]
  set row [list $sdc_corner $mode $port $clock $level $count [format %.3f $low] [format %.3f $high] $basis]
  puts $file [join $row ,]
  puts "handoff: $port $clock $level sinks $count, [format %.3f $low] to [format %.3f $high] ns"
}
close $file
puts "handoff: wrote $output"
