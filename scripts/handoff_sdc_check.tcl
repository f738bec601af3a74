# Read a hand-off SDC in a fresh session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "handoff: $name is not set"
  }
  return $default
}

set level [setting HANDOFF_LEVEL]
set folder [setting HANDOFF_DIR]
set mode [setting HANDOFF_MODE]
set sdc_corner [setting HANDOFF_CORNER]
set block_views [setting HANDOFF_BLOCK_VIEWS none]

# Read the kit's cells and memories and the hand-off views alone
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memories [dict get {
  fca_partition {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist}
  fca_top {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
} $level]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $sdc_corner]
set memory_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $sdc_corner]
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory $memories {
  read_liberty $kit_dir/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
if {$block_views ne "none"} {
  read_liberty [format $block_views $sdc_corner]
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef

# Read the constraints between markers, so that every message of the reader can be judged
set sdc $folder/${level}_$mode.sdc
puts "handoff: reading $sdc at the $sdc_corner corner"
read_sdc $sdc
puts "handoff: read $sdc"

# Show what the constraints leave open
puts "handoff: check_setup"
check_setup -verbose -no_clock -generated_clocks -loops
puts "handoff: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
puts "handoff: worst setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]],\
  worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "handoff: done"
