# Layout flow procedures

proc flow_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::liberty_files {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::rc_file
}

# Needs the tracks that the floorplan lays
proc set_layers {} {
  set_routing_layers -signal $::signal_layers
  set_global_routing_layer_adjustment $::signal_layers $::layer_adjustment
}

# Read the netlist, or the database that a stage left
proc load_design {{stage ""}} {
  read_libraries
  if {$stage eq ""} {
    read_verilog $::netlist
    link_design $::design
  } else {
    read_db $::results_dir/$stage.odb
  }
  read_constraints
  if {$stage ne ""} {
    set_layers
  }
}

proc save_design {stage} {
  file mkdir $::results_dir
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
  puts "flow: wrote $::results_dir/$stage.odb and .def"
}

proc report_file {stage kind} {
  file mkdir $::results_dir/reports
  return $::results_dir/reports/$stage.$kind.rpt
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Worst and total negative setup slack by capturing clock
proc report_clock_slack {stage} {
  set worst [dict create]
  set worst_end [dict create]
  set total [dict create]
  set count [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [sta::time_sta_ui [$path_end slack]]
    dict incr count $name
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
      dict set worst_end $name [get_full_name [[$path_end vertex] pin]]
    }
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
    } elseif {![dict exists $total $name]} {
      dict set total $name 0.0
    }
  }
  set report [open [report_file $stage clock_slack] w]
  foreach name [lsort [dict keys $count]] {
    set line [format "%-12s endpoints %6d  worst %8.3f ns  wns %8.3f ns  tns %10.3f ns  at %s" $name \
      [dict get $count $name] [dict get $worst $name] [expr {min(0.0, [dict get $worst $name])}] \
      [dict get $total $name] [dict get $worst_end $name]]
    puts $report $line
    puts "flow: $line"
  }
  close $report
}

proc report_stage {stage} {
  report_design_area
  tee -file [report_file $stage area] {report_design_area}
  report_clock_slack $stage
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [report_file $stage setup]
  report_checks -path_delay min -group_path_count 3 -digits 3 > [report_file $stage hold]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file $stage electrical]
  check_setup -verbose > [report_file $stage setup_checks]
  report_clock_gating_checks $stage
}

# Setup and hold of every clock gate's enable
proc report_clock_gating_checks {stage} {
  set gates [get_cells -quiet -filter "ref_name == $::clock_gate_master" *]
  set pins {}
  foreach gate $gates {
    lappend pins [get_pins [get_full_name $gate]/GATE]
  }
  set file [report_file $stage clock_gates]
  if {[llength $pins] == 0} {
    set channel [open $file w]
    puts $channel "no $::clock_gate_master cells"
    close $channel
    return
  }
  report_checks -path_delay min_max -to $pins -group_path_count 5 -digits 3 > $file
  puts "flow: [llength $pins] clock gates, checks in $file"
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
