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
set own_view [setting HANDOFF_OWN_VIEW]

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
source flow/parasitics.tcl
read_scaled_spef $folder/$level.spef $level $sdc_corner

# Read the level's own view of the mode and corner, as a block above it would
puts "handoff: reading view $own_view"
read_liberty $own_view
puts "handoff: read view $own_view"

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

# Worst slack of each kind of check, sorted as flat timing sorts them
set worst [dict create]
foreach delay {max min} {
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set role [$path_end check_role]
    if {[string match *recovery* $role]} {
      set check recovery
    } elseif {[string match *removal* $role]} {
      set check removal
    } else {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
foreach check {setup hold recovery removal} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] slack start end
    puts [format "handoff: worst %s %.3f %s -> %s" $check $slack $start $end]
  }
}

# Time flat timing's worst setup and hold paths as far as they lie at this level. A path that
# enters or leaves a partition is timed at the top to or from that partition's pins, and the
# part inside it in the partition alone.
proc level_object {name} {
  if {[string first / $name] >= 0} {
    return [get_pins -quiet $name]
  }
  return [get_ports -quiet $name]
}

set flat_report [setting HANDOFF_FLAT_REPORT none]
if {$flat_report ne "none"} {
  if {![file exists $flat_report]} {
    puts "handoff: FAIL, no flat timing report $flat_report"
    exit 1
  }
  set file [open $flat_report r]
  set flat_lines [split [read $file] "\n"]
  close $file
  foreach line $flat_lines {
    if {![regexp {^(setup|hold)\s+every\s+every\s+\S+\s+\S+\s+(\S+) -> (\S+)$} $line -> check start end]} {
      continue
    }
    set start_partition [expr {[regexp {^(u_partition\d+)/(.+)$} $start -> start_instance own_start] ? $start_instance : ""}]
    set end_partition [expr {[regexp {^(u_partition\d+)/(.+)$} $end -> end_instance own_end] ? $end_instance : ""}]
    set arguments [list -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
    if {$level eq "fca_top"} {
      if {$start_partition ne "" && $start_partition eq $end_partition} {
        continue
      }
      if {$start_partition ne ""} {
        lappend arguments -through [get_pins -filter "direction == output" $start_partition/*]
      } else {
        lappend arguments -from [level_object $start]
      }
      if {$end_partition ne ""} {
        lappend arguments -to [get_pins -filter "direction == input" $end_partition/*]
      } else {
        lappend arguments -to [level_object $end]
      }
    } else {
      if {$end_partition eq ""} {
        continue
      }
      if {$start_partition eq $end_partition} {
        lappend arguments -from [level_object $own_start]
      }
      lappend arguments -to [level_object $own_end]
    }
    set path_end [find_timing_paths {*}$arguments]
    if {$path_end eq ""} {
      puts "handoff: FAIL, no $check path in $level for flat timing's $start -> $end"
      exit 1
    }
    puts [format "handoff: at flat path %s %.3f %s -> %s" $check [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
puts "handoff: done"
