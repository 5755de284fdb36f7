# Repair with global-route parasitics, a stage between the clock tree and global routing
#
# After the clock tree the flow repairs with placement parasitics, which read setup at -0.3 ps and 533
# pins over the slew limit as 0 (run cts-a0-10); global routing of the same database read -237 ps and 533
# slew violators (grt-a0-10). The flow's own repair after global routing stopped twice: with DPL-0036 in
# grt-a0-7, and with GRT-0228 (edge usage 65,535, from its incremental router) after 33,000 nets in
# grt-a0-10r. So this stage routes the clock-tree database globally, writes the parasitics of that route
# as SPEF, and repairs against them without the incremental router: the SPEF is read for each corner, and
# only the nets that the repair changes fall back to placement estimates. The stage writes
# 4_2_grt_repair.odb, which the Makefile copies to 4_cts.odb, and the flow's global routing starts from it.
#
# One pass repaired to +0.1 ps (A0) and +0.6 ps (B0) on those parasitics, and the flow's global route of
# the result then read -115.7 and -110.3 ps (grt-repair-a0-16, grt-repair-b0-2): the nets that the repair
# changed were timed on placement estimates. So the Makefile runs the stage twice, and the second pass
# routes, times and repairs the first one's result.
#
# Input: GRT_REPAIR_INPUT (4_1_cts_repaired.odb) and 4_cts.sdc of the variant. Output: GRT_REPAIR_OUTPUT
# (4_2_grt_repair.odb) and the SPEF files GRT_REPAIR_SPEF_<corner>.spef (4_2_grt).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/spef_names.tcl
set grt_input [expr {[info exists ::env(GRT_REPAIR_INPUT)] ? $::env(GRT_REPAIR_INPUT) : "4_1_cts_repaired.odb"}]
set grt_output [expr {[info exists ::env(GRT_REPAIR_OUTPUT)] ? $::env(GRT_REPAIR_OUTPUT) : "4_2_grt_repair.odb"}]
set grt_spef [expr {[info exists ::env(GRT_REPAIR_SPEF)] ? $::env(GRT_REPAIR_SPEF) : "4_2_grt"}]
puts "grt_repair: $grt_input to $grt_output"
load_design $grt_input 4_cts.sdc
set escaped_names [tq_escape_flat_names]

proc grt_repair_report {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts [format "grt_repair: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $cap]
}

# Global route as the flow does, with the same layer adjustments
source $::env(PRE_GLOBAL_ROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/$grt_spef.spef
foreach old [glob -nocomplain $::env(RESULTS_DIR)/${grt_spef}_*.spef $spef] {
  file delete -force $old
}
estimate_parasitics -global_routing -spef_file $spef
grt_repair_report "global route before repair"

# Print the worst paths for the run record
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# The parasitics of every net as routed, and placement estimates for the nets that repair changes
set spef_files [lsort [glob -nocomplain $::env(RESULTS_DIR)/${grt_spef}_*.spef $spef]]
if {![llength $spef_files]} {
  error "grt_repair: estimate_parasitics wrote no SPEF file"
}
estimate_parasitics -placement
foreach name $::env(CORNERS) {
  set file [lsearch -inline -glob $spef_files "*$name*"]
  if {$file eq ""} {
    if {[llength $spef_files] != 1} {
      error "grt_repair: no SPEF file for corner $name among $spef_files"
    }
    set file [lindex $spef_files 0]
  }
  puts "grt_repair: corner $name reads $file"
  read_spef -corner $name $file
}
grt_repair_report "SPEF read"

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# A fanout limit for this repair alone (TQ_MAX_FANOUT, empty for none)
# The worst path of drt-a0-16 crossed a net of 49 loads in a box of 30 x 23 um whose farthest pin saw
# 112.6 ps of wire delay and a slew of 337 ps once routed, where placement estimates gave that path
# +21.1 ps; B0's first pass had a net of 92 loads with 170 ps to one pin. Estimates time such nets
# badly, so repair_design splits them into buffer trees. Not taken: on A0 (cts-a0-17) a limit of 32
# made repair_design insert 2,621 buffers in 1,916 nets without regard to timing, and setup went from
# -87.2 to -285.6 ps (runs/route-a0.rst). The option stays unset.
# sta::max_fanout_violation_count stopped the session with SIGSEGV in CheckFanouts::check, so the nets
# over the limit are counted on the database.
proc grt_repair_fanout_count {limit} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr count
    }
  }
  return $count
}
if {[env_var_exists_and_non_empty TQ_MAX_FANOUT]} {
  set_max_fanout $::env(TQ_MAX_FANOUT) [current_design]
  puts "grt_repair: fanout limit $::env(TQ_MAX_FANOUT), [grt_repair_fanout_count $::env(TQ_MAX_FANOUT)] signal nets over it"
}
repair_design_helper
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
grt_repair_report "after repair_design"
if {[env_var_exists_and_non_empty TQ_MAX_FANOUT]} {
  puts "grt_repair: [grt_repair_fanout_count $::env(TQ_MAX_FANOUT)] signal nets over the fanout limit after repair_design"
}
repair_timing_helper
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
grt_repair_report "after repair_timing"

# Delay chains on the pins that repair_timing leaves missing hold, with these parasitics kept
set ::hold_fix_prefix hold_grt
set ::hold_fix_keep_parasitics 1
source $::env(PROJECT_DIR)/flow/hold_fix.tcl
grt_repair_report "after hold chains"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

check_placement -verbose
tq_restore_flat_names $escaped_names
orfs_write_db $::env(RESULTS_DIR)/$grt_output
