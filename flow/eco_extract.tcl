# Routed parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/spef_names.tcl
tq_escape_flat_names
set_propagated_clock [all_clocks]

# Extract the routed wires
# Extraction rewrites every wire of the database in another encoding, and a detailed route in the same
# session then misreads them (thousands of violations on a routed block that had none). So it runs in a
# session of its own, which writes the SPEF and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
write_spef $spef
puts "eco_extract: wrote $spef"

# Time the routed wires at each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts [format "eco_extract: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $::env(ECO_INPUT) [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
