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

# Estimate clock wires on M5, as the tree was built
# The platform's estimate of 51 ohm/um for clock wires took hold at FF from +9.8 ps (cts-a0-14, repaired
# in the tree's session) to -126 ps with 8,427 endpoints on the first run of this session.
set_wire_rc -clock -layer M5

# Repair design and timing against placement parasitics
# The flow's mode leaves the scan enable free, so repair_design buffers it here.
estimate_parasitics -placement
repair_design_helper
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
estimate_parasitics -placement

# Useful skew on the worst setup paths (flow/setup_skew.tcl), where TQ_SETUP_SKEW_TARGET (ps) is set:
# capture registers of paths below that slack are clocked later within their own subtree, before
# repair_timing repairs the rest
if {[env_var_exists_and_non_empty TQ_SETUP_SKEW_TARGET]} {
  source $::env(PROJECT_DIR)/flow/port_clock.tcl
  source $::env(PROJECT_DIR)/flow/setup_skew.tcl
  proc tq_cts_retime {} { estimate_parasitics -placement }
  tq_setup_skew [ord::get_db_block] 500 $::env(TQ_SETUP_SKEW_TARGET) 10 10 80 40 3 tq_cts_retime
}
repair_timing_helper
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)

# Add delay chains on the pins that still miss hold (flow/hold_fix.tcl)
source $::env(PROJECT_DIR)/flow/hold_fix.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts_repaired.odb
