# Route the ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/drt_retry.tcl
load_design 5_2_eco_placed.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Count the nets left to route
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco_route: $unrouted nets without wires"

# Route them, keeping every other wire
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
tq_route_with_access_retry eco_route $route_args
puts "eco_route: [detailed_route_num_drvs] violations open"
if {![design_is_routed]} {
  error "eco_route: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
