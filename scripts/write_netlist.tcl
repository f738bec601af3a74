# Netlist of a layout database

set database $::env(NETLIST_DATABASE)
set netlist $::env(NETLIST_FILE)
read_db $database
write_verilog $netlist
puts "netlist: wrote $netlist from $database"
