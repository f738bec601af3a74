# SDF of a hand-off netlist at one corner

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "sdf: $name is not set"
  }
  return $default
}

set level [setting SDF_LEVEL]
set folder [setting SDF_HANDOFF_DIR]
set corner [setting SDF_CORNER]
set output [setting SDF_OUTPUT]
set block_views [setting SDF_BLOCK_VIEWS none]

# Read the corner's cells and memories
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories [dict get {
  fca_partition {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
  fca_top {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
} $level]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $kit_dir/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
if {$block_views ne "none"} {
  read_liberty [format $block_views $corner]
}

# Link the routed netlist with its extracted parasitics, scaled for the corner
read_verilog $folder/$level/$level.v
link_design $level
source flow/parasitics.tcl
read_scaled_spef $folder/$level/$level.spef $level $corner
puts "sdf: $level at the $corner corner, [llength [get_cells *]] instances"

# Take port slews and loads from the functional constraints, without the derates of OCV
read_sdc $folder/$level/${level}_func.sdc
unset_timing_derate

# Write the corner's delays and timing checks
write_sdf -divider . -digits 4 -no_timestamp $output.raw

# Copy the SDF without the cells of SDF_DROP_CELLTYPES, whose instances take their own SDF, and
# without the timing checks of SDF_ASYNC_INSTANCES. Those are synchronizer stages that sample an
# asynchronous input by design, and a check there would turn a legal resolution into X.
set drop_types [setting SDF_DROP_CELLTYPES none]
set async_patterns [setting SDF_ASYNC_INSTANCES none]
set source [open $output.raw r]
set sink [open $output.new w]
set block {}
set dropped_cells 0
set dropped_checks 0
set async_instances {}
while {[gets $source line] >= 0} {
  if {$line eq " (CELL"} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    puts $sink $line
    continue
  }
  lappend block $line
  if {$line ne " )"} {
    continue
  }

  # Judge a whole cell block
  set text [join $block \n]
  set block {}
  regexp {\(CELLTYPE "([^"]*)"\)} $text -> cell_type
  regexp {\(INSTANCE ?([^)]*)\)} $text -> instance
  set instance [string map {\\ {}} $instance]
  if {$cell_type in $drop_types} {
    incr dropped_cells
    continue
  }
  set async 0
  foreach pattern $async_patterns {
    if {[string match $pattern $instance]} {
      set async 1
    }
  }
  if {$async} {
    regsub {\n  \(TIMINGCHECK\n.*?\n  \)} $text {} text
    incr dropped_checks
    lappend async_instances $instance
  }
  puts $sink $text
}
close $source
close $sink
file delete $output.raw
file rename -force $output.new $output
puts "sdf: dropped $dropped_cells cells of type $drop_types"
puts "sdf: dropped the timing checks of $dropped_checks synchronizer stages"
foreach instance [lsort $async_instances] {
  puts "sdf:   $instance"
}
puts "sdf: wrote $output"
