# Netlist of a placed database

read_db $::env(TARGETS_DB)
write_verilog $::env(TARGETS_NETLIST)
puts "wrote $::env(TARGETS_NETLIST)"
