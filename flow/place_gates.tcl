# Placement gates

set block [ord::get_db_block]
set failures {}

# Check the constraints with check_setup
set report $::env(REPORTS_DIR)/3_gate_check_setup.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops \
  -generated_clocks > $report
set stream [open $report]
set lines [string trim [read $stream]]
close $stream
if {$lines ne ""} {
  puts $lines
  lappend failures "check_setup reports problems ($report)"
}

# Check that only the asynchronous inputs lack an input delay
set report $::env(REPORTS_DIR)/3_gate_input_delay.rpt
check_setup -verbose -no_input_delay > $report
set stream [open $report]
foreach line [split [read $stream] "\n"] {
  set port [string trim $line]
  if {$port eq "" || [string match "Warning:*" $port] || $port in $::env(ASYNC_INPUTS)} continue
  lappend failures "input $port has no input delay"
}
close $stream

# Read the constraints again and reject any object query that matches nothing
# The queries are wrapped only for this second read, and the constraints end as they were.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::gate_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set result [::gate_COMMAND {*}$args]
    if {[llength $result] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $result
  }]
}
set ::empty_queries {}
read_sdc $::env(TQ_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::gate_$command ::$command
}
foreach query $::empty_queries {
  lappend failures "constraint query matches nothing: $query"
}

# Check the placement of every instance
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Check that every macro is fixed, inside the core and clear of the keep-out and of the other macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] lies in a placement blockage"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Check that every supply pin is on a supply net, after connecting the cells that placement added
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    lappend failures "check_power_grid $net_name: $message"
  }
}

# Report the placed slack at each corner
estimate_parasitics -placement
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "Placed timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Stop the flow on any failure
foreach failure $failures {
  puts "Placement gate: $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 905 "[llength $failures] placement gate failures"
}
puts "Placement gates: constraints, placement, macros and supplies clean"
