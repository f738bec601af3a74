# Flat timing across the hierarchy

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
set output_dir [setting TIMING_DIR build/timing]
set top_tree [setting TIMING_TOP_TREE 1]
set top_spef [expr {[info exists ::env(TIMING_TOP_SPEF)] ? $::env(TIMING_TOP_SPEF) : ""}]
set ::env(SIGNOFF_MODE) [setting SIGNOFF_MODE func]
file mkdir $output_dir

# Refuse shift before the top's tree. The partitions then take the fast clock through the divider
# gate, so their arrival would include the top's unbuffered clock net.
if {!$top_tree && $::env(SIGNOFF_MODE) ne "func"} {
  puts "timing: FAIL, the $::env(SIGNOFF_MODE) mode can't be timed before the top has its clock tree"
  exit 1
}

# Read the corner's cells and memories. The memories' fast view is at -55 C.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set memory_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set memory_corner fast_1p32V_m55C
  }
  default {
    error "timing: unknown corner $corner"
  }
}
puts "timing: corner $corner, mode $::env(SIGNOFF_MODE)"
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# Link the top with the partition netlist in every copy
read_verilog [setting TIMING_PARTITION_NETLIST]
read_verilog [setting TIMING_TOP_NETLIST]
link_design fca_top
set partitions [lsort [lmap cell [get_cells -filter "ref_name == fca_partition" *] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  error "timing: found [llength $partitions] partition instances, not 4"
}
puts "timing: linked fca_top with [llength [get_cells -hierarchical *]] instances, partitions $partitions"

# Annotate each copy and the top with their extracted parasitics: the flow's files (flow), or
# sign-off's own extraction of each level (signoff)
source flow/parasitics.tcl
set parasitics [setting TIMING_PARASITICS flow]
if {$parasitics eq "flow"} {
  # Scale each level's file for the corner by its own level's factor, as each level's flow and
  # timing views read them. The partition's copy goes in a folder of its own, since both files are
  # called final.spef.
  # Read the top first. A read at the top replaces a net's parasitics, and read last it dropped the
  # partitions' side of every port net.
  set partition_spef [setting TIMING_PARTITION_SPEF]
  if {$top_spef ne ""} {
    read_spef [scaled_spef $top_spef fca_top $corner $output_dir]
  }
  file mkdir $output_dir/fca_partition
  set partition_scaled [scaled_spef $partition_spef fca_partition $corner $output_dir/fca_partition]
  foreach partition $partitions {
    read_spef -path $partition $partition_scaled
  }
  if {$top_spef ne ""} {
    puts "timing: parasitics from $top_spef at the top, $partition_spef in each partition"
  } else {
    puts "timing: parasitics from $partition_spef in each partition, none at the top"
  }
} elseif {$parasitics eq "signoff"} {
  # Take each level's file of the corner from its sign-off run, which must be newer than the
  # level's database
  set signoff_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
  set partition_spef [setting TIMING_SIGNOFF_PARTITION]/parasitics/$signoff_name
  set top_spef [setting TIMING_SIGNOFF_TOP]/parasitics/$signoff_name
  foreach {spef database} [list $partition_spef [setting TIMING_PARTITION_DB] $top_spef [setting TIMING_TOP_DB]] {
    if {![file exists $spef]} {
      puts "timing: FAIL, no sign-off parasitics $spef"
      exit 1
    }
    if {[file mtime $spef] < [file mtime $database]} {
      puts "timing: FAIL, $spef is older than $database"
      exit 1
    }
  }

  # Read a file as sign-off wrote it, with sign-off's corner factor already in its *C_UNIT, and
  # with the path divider of its *DIVIDER line, as sign-off reads it
  proc read_signoff_spef {spef options} {
    set channel [open $spef r]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DIVIDER\s+(\S)\s*$} $header -> divider] || \
        ![regexp -line {^\*C_UNIT\s+(\S+\s+\S+)\s*$} $header -> unit]} {
      puts "timing: FAIL, $spef has no DIVIDER or C_UNIT line"
      exit 1
    }
    sta::set_path_divider $divider
    read_spef {*}$options $spef
    sta::set_path_divider /
    set level [expr {[llength $options] ? [lindex $options end] : "top"}]
    puts "timing: $level from $spef, C_UNIT $unit, divider $divider"
  }

  # Read the top first. A read at the top replaces a net's parasitics, while a read with -path adds
  # each partition's side of a port net to the top's side.
  read_signoff_spef $top_spef {}
  foreach partition $partitions {
    read_signoff_spef $partition_spef [list -path $partition]
  }

  # Count the nets with loads that are left without parasitics, or reach some loads without them,
  # by the level that holds the missing part. Drivers without loads, such as the memories' unused
  # read ports, have no parasitics and are left out.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set levels [concat top $partitions]
  set missing [dict create]
  foreach level $levels {
    dict set missing $level {}
  }
  proc level_of {name} {
    set first [lindex [split $name /] 0]
    return [expr {$first in $::partitions ? $first : "top"}]
  }
  proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      puts "timing: FAIL, no pin $name of the annotation report"
      exit 1
    }
    set count 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr count
      }
    }
    $connected finish
    return $count
  }
  set section ""
  set counted [dict create]
  set listed [dict create]
  set driver ""
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counted $kind $count
      dict set listed $kind 0
      set section $kind
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed $section
      if {[load_count $name] > 0} {
        dict lappend missing [level_of $name] $name
      }
    } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      dict incr listed $section
      set driver $name
    } elseif {$section eq "partially unannotated" && $driver ne "" && [regexp {^  (\S+)$} $line -> name]} {
      set level [level_of $name]
      if {$driver ni [dict get $missing $level]} {
        dict lappend missing $level $driver
      }
    } else {
      puts "timing: FAIL, unparsed line of the annotation report: $line"
      exit 1
    }
  }
  if {[dict size $counted] != 2 || $counted ne $listed} {
    puts "timing: FAIL, the annotation report lists {$listed} drivers where it counts {$counted}"
    exit 1
  }
  set unannotated {}
  foreach level $levels {
    set nets [dict get $missing $level]
    lappend unannotated {*}$nets
    puts "timing: $level, [llength $nets] nets with loads not fully annotated[expr {[llength $nets] ? ", such as [join [lrange $nets 0 2] {, }]" : ""}]"
  }
  if {[llength $unannotated] > 0} {
    puts "timing: FAIL, [llength [lsort -unique $unannotated]] nets with loads not fully annotated from sign-off's parasitics"
    exit 1
  }
  puts "timing: parasitics from $partition_spef in each partition, $top_spef at the top, every net with loads annotated"
} else {
  error "timing: unknown parasitics $parasitics"
}

# Delay one partition's clock by a chain of delay cells, for the bad-input runs only. Its
# registers then switch far later than their neighbours', which cross-hierarchy timing and
# skew must show.
set break_partition [expr {[info exists ::env(TIMING_BREAK_CLOCK)] ? $::env(TIMING_BREAK_CLOCK) : ""}]
if {$break_partition ne ""} {
  set break_cells [setting TIMING_BREAK_CELLS 4]
  set clock_net [get_nets $break_partition/clk]
  set loads [get_pins -of_objects $clock_net]
  set previous $clock_net
  for {set index 0} {$index < $break_cells} {incr index} {
    make_instance $break_partition/timing_break$index [get_lib_cells */sg13g2_dlygate4sd3_1]
    connect_pin $previous $break_partition/timing_break$index/A
    make_net $break_partition/timing_break_net$index
    set previous [get_nets $break_partition/timing_break_net$index]
    connect_pin $previous $break_partition/timing_break$index/X
  }
  foreach pin $loads {
    disconnect_pin $clock_net $pin
    connect_pin $previous $pin
  }
  puts "timing: bad input, $break_cells delay cells ahead of $break_partition's clock tree"
}

# Read the mode's constraints
if {$top_tree} {
  set ::clock_tree_built 1
}
read_sdc constraints/fca_top.sdc

# Propagate the clocks. Until the top has its tree, its clocks stay ideal and only the
# partitions' own trees are propagated, from the pins behind each partition's clock port.
if {$top_tree} {
  set_propagated_clock [all_clocks]
  puts "timing: clocks propagated at both levels"
} else {
  foreach partition $partitions {
    set_propagated_clock [get_pins -of_objects [get_nets $partition/clk]]
  }
  puts "timing: estimate, ideal clocks at the top, propagated inside the partitions"
}

# A run on ideal top clocks or without the top's parasitics is an estimate and never passes
set estimate {}
if {!$top_tree} {
  lappend estimate "ideal top clocks"
}
if {$top_spef eq ""} {
  lappend estimate "no top parasitics"
}

if {[info exists load_only]} {
  return
}

# Paths into a partition pass one of its input pins, the clock aside, and end inside it. Paths out
# pass one of its output pins.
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
set into_option -through
set into_inside 1

# Report and judge every row
set table_name flat
set basis [expr {$top_tree ? "propagated clocks" : "ideal top clocks"}]
if {$parasitics eq "signoff"} {
  set basis "$basis, sign-off parasitics"
} else {
  set basis "$basis, [expr {$top_spef ne "" ? "top parasitics" : "no top parasitics"}]"
}
set title "flat timing, corner $corner, mode $::env(SIGNOFF_MODE), $basis"
source [file join [file dirname [info script]] timing_table.tcl]
