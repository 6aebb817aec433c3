# Netlist of a layout stage

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "netlist: written $::env(NETLIST_OUT) from $::env(NETLIST_DB)"
