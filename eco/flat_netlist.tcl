# Flat netlist of a database

read_db $::env(FLAT_DATABASE)
write_verilog $::env(FLAT_NETLIST)
puts "flat_netlist: wrote $::env(FLAT_NETLIST)"
