# Hold on the pins that repair_timing leaves
#
# After the clock tree, repair_timing stopped with RSZ-0064 at -54 ps (FF) with 533 endpoints still
# missing hold, 522 of them scan-in pins (run cts-a0-9). The gated trees are balanced only coarsely:
# u_col's registers are clocked up to 112 ps after u_rdoq's at FF, and a scan chain that steps from one
# gate's registers to the other's then has too little delay between them. Each pin that still misses
# hold by the flow's margin gets a chain of buffers in front of it, one for each HOLD_FIX_STEP_PS of
# delay it lacks, if the pin's setup slack allows three times that delay (the buffers are about twice as
# slow at SS as at FF). A pin whose setup slack does not allow it is listed and left.
#
# A caller may set ::hold_fix_prefix, which names the buffers and nets (one prefix for each stage that
# sources this file), ::hold_fix_keep_parasitics, which keeps the parasitics it has read in place of
# placement estimates (flow/grt_repair.tcl), and ::hold_fix_skip_placement, which leaves legalization to
# the caller (flow/eco.tcl, which legalizes the changed cells alone).

set hold_cell BUFx2_ASAP7_75t_L
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set hold_step [expr {$::env(HOLD_FIX_STEP_PS) * 1e-12}]
set hold_prefix [expr {[info exists ::hold_fix_prefix] ? $::hold_fix_prefix : "hold_fix"}]
set hold_keep [expr {[info exists ::hold_fix_keep_parasitics] && $::hold_fix_keep_parasitics}]
if {!$hold_keep} {
  estimate_parasitics -placement
}
# Path objects last only until the next search, so names and slacks are copied out first, and every
# pin's setup slack is read before the first buffer goes in.
set hold_list {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $hold_margin] {
  set pin [$path pin]
  lappend hold_list [list [get_full_name $pin] [$path slack] [$pin is_top_level_port]]
}
set hold_todo {}
set hold_left 0
foreach entry $hold_list {
  lassign $entry pin_name slack is_port
  set need [expr {$hold_margin - $slack}]
  if {$is_port} {
    puts [format "hold_fix: port %s needs %.1f ps of hold, left" $pin_name [expr {$need * 1e12}]]
    incr hold_left
    continue
  }
  set setup [find_timing_paths -path_delay max -to [get_pins $pin_name] -group_path_count 1 -endpoint_path_count 1]
  set setup_slack [expr {[llength $setup] ? [[lindex $setup 0] slack] : 1.0}]
  if {$setup_slack < 3 * $need} {
    puts [format "hold_fix: %s needs %.1f ps of hold and has %.1f ps of setup, left" $pin_name \
      [expr {$need * 1e12}] [expr {$setup_slack * 1e12}]]
    incr hold_left
    continue
  }
  lappend hold_todo [list $pin_name [expr {int(ceil($need / $hold_step))}]]
}
set hold_pins 0
set hold_buffers 0
foreach entry $hold_todo {
  lassign $entry pin_name count
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin_name] \
      -buffer_name "${hold_prefix}_$hold_buffers" -net_name "${hold_prefix}_net_$hold_buffers"
    incr hold_buffers
  }
  incr hold_pins
}
puts "hold_fix: $hold_prefix, $hold_buffers buffers on $hold_pins pins, $hold_left pins left"
if {![info exists ::hold_fix_skip_placement] || !$::hold_fix_skip_placement} {
  detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)
}
if {!$hold_keep} {
  estimate_parasitics -placement
}
report_worst_slack -min
report_worst_slack -max
