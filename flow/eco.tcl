# Post-route repair on extracted parasitics
#
# Repair before routing works on estimates. The first sign-off run on a routed database read setup at
# -226 ps and hold at -204 ps, with 743 pins over the slew limit, where the flow had read -0.3 ps (run
# drt-a0-10). This stage extracts the routed wires, repairs against them at SS and FF, legalizes only the
# cells that repair added, resized or moved, and routes the changed nets again. It reads the router's
# database (ECO_INPUT) and writes 5_2_eco.odb, which the Makefile puts in place of 5_2_route.odb ahead of
# fill.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/drt_retry.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The fanout count is left out, since sta::max_fanout_violation_count crashed in CheckFanouts on the
# routed database of drt-a0-10.
proc eco_report {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# Extract the routed wires and read them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report "routed"

# Record every cell's master and place before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, capacitance and fanout, then setup and hold
# The global router keeps its routes, so that only the nets that repair changes are routed again.
global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
repair_timing_helper
set ::hold_fix_prefix hold_eco
set ::hold_fix_keep_parasitics 1
source $::env(PROJECT_DIR)/flow/hold_fix.tcl
eco_report "repaired, new cells on estimates"

# Legalize the new, resized and moved cells only
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added, resized or moved, [llength $held] held in place"

# Route the changed nets again
# Each net on a changed cell loses its detailed wires, since its pins moved or changed.
global_route -end_incremental
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: $rerouted nets lose their wires"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
tq_route_with_access_retry eco $route_args
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Time the result on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_report "after routing"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
