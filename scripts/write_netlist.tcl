# Netlist of a database

read_db $::env(SOURCE_ODB)
write_verilog $::env(TARGET_NETLIST)
