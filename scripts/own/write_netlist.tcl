# Netlist from a database

read_db $::env(OWN_DB)
write_verilog $::env(OWN_NETLIST)
puts "write_netlist: $::env(OWN_NETLIST) from $::env(OWN_DB)"
