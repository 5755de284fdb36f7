# Repair after the clock tree
#
# The clock tree step's own session edits the database after timing it (macro clocks, repeaters, scan
# order), and repair_design in that session then stopped with ORD-2018 or crashed in dbNetwork::net on
# the A0 rebuild, while the same database read in a fresh session repaired cleanly. So repair reads the
# tree's database here and writes 4_1_cts_repaired.odb, from which the repair stage on global-route
# parasitics goes on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]

# Repair design and timing against placement parasitics
# The flow's mode leaves the scan enable free, so repair_design buffers it here.
estimate_parasitics -placement
repair_design_helper
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)

# Add delay chains on the pins that still miss hold (flow/hold_fix.tcl)
source $::env(PROJECT_DIR)/flow/hold_fix.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_repaired.odb
