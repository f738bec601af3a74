# Worst paths through the ECO's new cells on the final layout, timed on sign-off's own parasitics
# of each corner (FLOW_SIGNOFF_PARASITICS, the folder of sign-off's slow and fast SPEF) in the
# layout's timing session, without sign-off's on-chip variation

source flow/common.tcl
source flow/scan.tcl
source flow/top/clock.tcl
source flow/top/settings.tcl
source flow/parasitics.tcl
source flow/eco/settings.tcl
set timing_corners {slow fast}
set clock_tree_built 1
read_libraries
read_db $results_dir/final.odb
read_constraints
set parasitics [flow_env FLOW_SIGNOFF_PARASITICS ""]
foreach {corner file} {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef} {
  if {![file exists $parasitics/$file]} {
    error "flow: no sign-off parasitics $parasitics/$file"
  }
  read_spef -corner $corner $parasitics/$file
}
read_constraints

# The cells that the ECO added: every logic cell of the final layout that the start layout lacks
set start [dict create]
set channel [open [report_file 12_eco start_cells] r]
while {[gets $channel line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $channel
set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $start [$inst getName]] && [[$inst getMaster] getType] eq "CORE" && \
      ![string match *fill* [[$inst getMaster] getName]] && ![string match *decap* [[$inst getMaster] getName]]} {
    lappend added [$inst getName]
  }
}
set pins {}
foreach name $added {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
puts "flow: [llength $pins] outputs of [llength $added] added cells"
set report [report_file eco paths]
report_checks -path_delay max -through $pins -group_path_count 3 -fields {cap slew} -digits 3 > $report
report_checks -path_delay min -through $pins -group_path_count 3 -fields {cap slew} -digits 3 >> $report
puts "flow: worst setup through the new cells [format %.3f [lindex [get_property [lindex [find_timing_paths -path_delay max -through $pins] 0] slack] 0]] ns,\
 hold [format %.3f [lindex [get_property [lindex [find_timing_paths -path_delay min -through $pins] 0] slack] 0]] ns, in $report"
