# Top scan flops

source flow/common.tcl
source flow/scan.tcl
source flow/top/settings.tcl
load_design 4_pdn

# Swap every flop for its scan twin
set swapped [swap_scan_flops $scan_map $scan_enable_port]
puts "flow: $swapped flops swapped for scan flops"
set missed [unscanned_flops $scan_map]
if {[llength $missed] > 0} {
  error "flow: [llength $missed] registers have no scan twin, such as [lindex $missed 0]"
}

# Open every clock gate in shift
set moved [enable_tied_clock_gates $scan_enable_port]
puts "flow: $moved clock gates take $scan_enable_port as test enable"
puts "flow: [remove_idle_ties] idle tie cells removed"

save_design 5_scan_swap
