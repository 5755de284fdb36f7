# Detailed routing in sessions

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/drt_retry.tcl
load_design $::env(ROUTE_INPUT) 5_1_grt.sdc
if {$::env(ROUTE_INPUT) eq "5_1_grt.odb"} {
  source_step_tcl PRE DETAIL_ROUTE
}
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# Router arguments of the stock step
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
if {[env_var_exists_and_non_empty ROUTE_LAST_ITERATION]} {
  set end_iteration $::env(ROUTE_LAST_ITERATION)
} else {
  set end_iteration $::env(DETAILED_ROUTE_END_ITERATION)
}
lappend arguments -droute_end_iter $end_iteration -verbose 1 -drc_report_iter_step 5

# Route up to the session's last iteration
puts "route_resume: routing $::env(ROUTE_INPUT) up to iteration $end_iteration"
tq_route_with_access_retry route_resume $arguments
set violations [detailed_route_num_drvs]
puts "route_resume: violations open after iteration $end_iteration: $violations"

# Save the session
# The database is written under another name first, so that a session stopped while writing leaves the
# previous one intact.
set part $::env(RESULTS_DIR)/5_2_route_part.odb
write_db $part.new
file rename -force $part.new $part
puts "route_resume: saved $part"

# Close the route as the stock step does
# The antenna repair rounds of the stock step are left out, as flow/config.mk skips them.
if {$violations == 0 || ![env_var_exists_and_non_empty ROUTE_LAST_ITERATION]} {
  source_step_tcl POST DETAIL_ROUTE
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
  if {![design_is_routed]} {
    error "route_resume: the design has unrouted nets"
  }
  report_design_area
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  puts "route_resume: wrote 5_2_route.odb, violations open: $violations"
} else {
  puts "route_resume: continue with make route-resume"
}
