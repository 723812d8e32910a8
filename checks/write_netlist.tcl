# Netlist from a placed database

# Read the database named by CHECK_ODB and write CHECK_NETLIST
read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: wrote $::env(CHECK_NETLIST) from $::env(CHECK_ODB)"
