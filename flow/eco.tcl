# Post-route repair on extracted parasitics
#
# Repair before routing works on estimates. The first sign-off run on a routed database read setup at
# -226 ps and hold at -204 ps, with 743 pins over the slew limit, where the flow had read -0.3 ps (run
# drt-a0-10). This stage repairs against the routed wires at SS and FF, legalizes only the cells that
# repair added or resized, and leaves the nets that changed without wires and with new guides. It reads
# the router's database (ECO_INPUT) and the SPEF that flow/eco_extract.tcl wrote of it (ECO_SPEF), and
# writes 5_2_eco_placed.odb, which flow/eco_route.tcl routes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PROJECT_DIR)/flow/spef_names.tcl
set escaped_names [tq_escape_flat_names]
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

# Read the routed parasitics at each corner
# Nets that repair creates get placement estimates. Without them repair timed each new net with no wire
# at all (EST-0027, and the platform has no wire load model), and buffers it placed across the tile
# stack got 50 to 80 fF once routed (eco-a0-14c).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)
}
eco_report "routed"

# With ECO_SPLIT = 1, pick the long nets that the routed timing finds slow (flow/eco_split.tcl), while
# the routed parasitics are still what timing reads
set split_names {}
if {[env_var_equals ECO_SPLIT 1]} {
  source $::env(PROJECT_DIR)/flow/eco_split.tcl
  set split_names [tq_eco_split_select $block]
}

# Record every cell's master and place before repair
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$inst getLocation]]
}

# Repair slew, capacitance and fanout, then setup and hold
# Incremental global routing must start before the first netlist change, since it routes only the nets
# that it sees change. Started after repair, it left 320 of 689 changed nets without guides (eco-a0-16).
global_route -start_incremental

# Bring the port registers' clock arrival near the registers' mean (flow/port_clock.tcl) on the routed
# timing, in one round with no new timing: the moved pins' nets keep no wires, so a second round would
# time them without any. Their wires are destroyed below, with those of the changed cells.
set port_clock_nets {}
if {![env_var_equals ECO_PORT_CLOCK 0]} {
  source $::env(PROJECT_DIR)/flow/port_clock.tcl
  set port_clock_nets [tq_port_clock_balance $block $::env(PORT_CLOCK_MARGIN_PS) $::env(PORT_CLOCK_REACH_UM) 1 ""]
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
repair_timing_helper
set ::hold_fix_prefix hold_eco
set ::hold_fix_keep_parasitics 1
set ::hold_fix_skip_placement 1
source $::env(PROJECT_DIR)/flow/hold_fix.tcl
eco_report "repaired, new cells on estimates"

# With ECO_FUNC_EDITS, make the functional edits that scripts/eco_luma_ahead.py wrote
# (flow/eco_func_edits.tcl) after the repair: made ahead of it, on the routed parasitics, they stopped
# repair_design with EST-0104 (inconsistent parasitics state), as the port-clock step's edits do. The
# repair therefore does not time the one new cell; the extraction after routing does, and the gate judges
# it. The new cell is legalized with the repaired ones, and the nets whose pins changed lose their wires.
set func_nets {}
if {[env_var_exists_and_non_empty ECO_FUNC_EDITS]} {
  source $::env(PROJECT_DIR)/flow/eco_func_edits.tcl
  lassign [tq_eco_func_apply $::env(ECO_FUNC_EDITS)] func_inst func_location func_nets
}

# Split the picked nets after the repair, as the functional edits are made
set split_nets {}
if {[llength $split_names]} {
  set split_nets [tq_eco_split_apply $block $split_names]
}

# Sort the cells into new or moved, swapped in place and untouched
# A swap to another threshold voltage of the same width keeps the pins exactly, so those cells stay put
# in legalization. The router still takes their nets again (1,312 nets in eco-a0-14c, some routed at
# twice their length).
set changed {}
set swapped 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] old_master old_width old_location
  if {$old_width != [$master getWidth] || $old_location ne [$inst getLocation]} {
    lappend changed $inst
    continue
  }
  if {$old_master ne [$master getName]} {
    incr swapped
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Legalize the new and resized cells only, with the one free site of the flow's detailed placement on
# each side (CELL_PAD_IN_SITES_DETAIL_PLACEMENT), which the flow keeps for pin access on M1 and M2. The
# ECO of eco-a0-16b legalized without it, and its routing session stopped twice with DRT-1231 on scan
# pins of registers that the ECO had not changed (u_rdoq/k_dist_below[14]/SE, u_col/gather[672]/SI),
# after 40 and 80 minutes of routing.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added, resized or moved, $swapped swapped in place, [llength $held] held"

# Take the wires off the nets of the new, resized and moved cells
# Incremental global routing has done so for most of them already.
set destroyed 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
}
foreach net [concat $func_nets $split_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
foreach name $port_clock_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: clock net $name of the port-clock step not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: wires of $destroyed more nets destroyed"

# Route the changed nets globally
global_route -end_incremental

# With ECO_REROUTE_ALL = 1, take the wires off every net, so that the router starts afresh from the
# guides: the new guides of the changed nets and the flow's guides of the rest. The routing session of
# eco-a0-16b, which kept the other wires, took 3 hours 17 minutes and left 1,790 violations, where a
# whole route of A0 from guides takes about 1 hour 25 minutes with none (drt-a0-18).
if {[env_var_equals ECO_REROUTE_ALL 1]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco: wires of all $cleared remaining routed nets destroyed, to route again from guides"
}

# Check that each net without wires has guides
set unrouted 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {[llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
}
puts "eco: $unrouted nets without wires, [llength $unguided] of them without guides"
if {[llength $unguided]} {
  error "eco: nets without wires or guides, for example [lrange $unguided 0 4]"
}

tq_restore_flat_names $escaped_names
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb
