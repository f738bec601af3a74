# Stitched netlist from a layout database

set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)
read_db $database

# Remove the partition reset bypass, for the bad-input run only. Both arms of
# the select then carry the top's partition reset register, as they would
# without the bypass.
if {[info exists ::env(SCAN_BREAK_BYPASS)] && $::env(SCAN_BREAK_BYPASS) eq "1"} {
  set block [ord::get_db_block]
  set reset_net [[[$block findInst u_partition0] findITerm rst_n] getNet]
  set select ""
  foreach iterm [$reset_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set select [$iterm getInst]
    }
  }
  if {$select eq "" || ![string match sg13g2_mux2_* [[$select getMaster] getName]]} {
    error "scan: the partition reset is not driven by a select cell"
  }
  set port_arm ""
  foreach pin {A0 A1} {
    set net [[$select findITerm $pin] getNet]
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "rst_n"} {
      set port_arm [$select findITerm $pin]
    } else {
      set register_net $net
    }
  }
  if {$port_arm eq ""} {
    error "scan: neither arm of [$select getName] is the rst_n port"
  }
  puts "scan: [$select getName] gets [$register_net getName] on both arms"
  $port_arm disconnect
  $port_arm connect $register_net
}

write_verilog $netlist
puts "scan: wrote $netlist from $database"
