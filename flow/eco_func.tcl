# Functional ECO on the routed database: the luma-ahead limit of tq_ccp from three to two
#
# scripts/eco_luma_ahead.py found the nets by their function of the count registers and wrote the edits
# (ECO_FUNC_EDITS): one new XOR2 drives the A2 net of the AO21 that gives ahead_room, and the cells that
# drove that net alone are removed (flow/eco_func_edits.tcl). This session makes the edits, legalizes the
# new cell with every other cell held, takes the wires off the nets whose pins changed, routes them
# globally, and writes 5_2_eco_placed.odb, which flow/eco_route.tcl routes with every other wire kept.
# flow/eco.tcl makes the same edits ahead of a timing repair where ECO_FUNC_EDITS is set.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/eco_func_edits.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

global_route -start_incremental
lassign [tq_eco_func_apply $::env(ECO_FUNC_EDITS)] inst location touched

# Legalize the new cell alone
set held {}
foreach other [$block getInsts] {
  if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
    $other setPlacementStatus LOCKED
    lappend held $other
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
foreach other $held {
  $other setPlacementStatus PLACED
}
lassign $location x0 y0
lassign [$inst getLocation] x1 y1
puts [format "eco_func: new cell legalized at (%.3f, %.3f) um, %.3f um from the old driver" \
  [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]

# Take the wires off the nets whose pins changed, and route them globally
set destroyed 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
set unguided {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "eco_func: wires of $destroyed nets destroyed; $unrouted nets without wires, [llength $unguided] of them without guides"
if {[llength $unguided]} {
  error "eco_func: nets without wires or guides, for example [lrange $unguided 0 4]"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
