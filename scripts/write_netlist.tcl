# Netlist of a database

read_db $::env(SOURCE_ODB)

# Leave out the physical-only cells if asked, for a netlist that the flow reads again
if {[info exists ::env(REMOVE_CELLS)] && $::env(REMOVE_CELLS) ne ""} {
  write_verilog -remove_cells $::env(REMOVE_CELLS) $::env(TARGET_NETLIST)
} else {
  write_verilog $::env(TARGET_NETLIST)
}
