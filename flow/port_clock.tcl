# Clock arrival of the port registers
#
# Sign-off holds the clock arrival of every register on a port path within 5% of the period (50 ps) of the
# mean arrival of all registers, from which the port budgets count. The tree builder balances gated
# branches against free ones coarsely. In run so-a0-16 the 68 rec_data input registers, all behind the
# clock gate of u_ccp's rec_clk, were clocked at 0.621 to 0.634 ns against a mean of 0.538 ns, and two
# port registers of u_ingress at 0.614 ns on a late leaf at the west edge, while the ungated registers
# beside them were clocked at about 0.55 ns.
#
# tq_port_clock_balance moves each port register that lies further than the margin from the mean within
# the tree, with no new cell:
# - a clock gate above such a register takes its clock from the net of the ungated tree, within the reach,
#   that brings the middle of its port registers' range nearest to the mean (its other registers move with
#   it, and the repair after the tree takes their paths);
# - any other such register goes onto the net, within 40 um at most, whose nearest sink's arrival lies
#   nearest to the mean: a net of the ungated tree for an ungated register, a net below its own gate for a
#   gated one. Only buffers are passed, so no register changes its gate or the polarity of its clock.
# Arrivals are estimated by the nearest sink of the new net, so each round is timed again and the next
# round corrects what the estimate missed.
# It returns the names of the nets that it changed. Timing must be propagated, with parasitics, on entry.

# Clock arrival of a pin at the latest corner, in the libraries' time unit (ps)
proc tq_pc_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "port_clock: timing has no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "port_clock: pin $name has no arrival ($arrival)"
  }
  return $arrival
}

proc tq_pc_is_register {inst} {
  return [regexp {DFF|SDF} [[$inst getMaster] getName]]
}

proc tq_pc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Registers on port paths: those that the inputs reach and those that reach the outputs, without the
# clock, the reset, the scan enable and the test mode
proc tq_pc_port_registers {block} {
  # The scan ports count: sign-off's port skew took the first register of chain 15, which scan_in[15]
  # reaches, at +74.1 ps on B0 (so-b0-3), the one port register of 414 over its limit
  set skip {clk rst_n scan_en test_mode}
  set inputs {}
  set outputs {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} continue
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [tq_pc_is_register $inst]} {
      dict set registers [$inst getName] $inst
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [tq_pc_is_register $inst]} {
      dict set registers [$inst getName] $inst
    }
  }
  return [dict values $registers]
}

# Mean clock arrival of all registers
proc tq_pc_mean_arrival {block} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![tq_pc_is_register $inst]} continue
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL"} continue
    set sum [expr {$sum + [tq_pc_arrival $clk]}]
    incr count
  }
  if {!$count} {
    error "port_clock: no clocked register"
  }
  return [expr {$sum / $count}]
}

# A cell that the tree builder added as load alone (clkload*), with no output connected
proc tq_pc_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Registers below a clock gate, through the buffers of its subtree and past the tree builder's dummy loads
proc tq_pc_gate_registers {gate} {
  set registers {}
  set todo [list [[$gate findITerm GCLK] getNet]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend todo [[$inst findITerm Y] getNet]
      } elseif {[tq_pc_is_register $inst]} {
        lappend registers $inst
      } elseif {![tq_pc_dummy_load $inst]} {
        return {}
      }
    }
  }
  return $registers
}

# Where the clock of a pin comes from, through buffers only: {root {}} from the clock port, {gate INST}
# from a clock gate, or {other {}}. Inverters are not passed, so that no move changes a clock's polarity.
proc tq_pc_clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return [list root {}]
      }
    }
    set driver [tq_pc_driver $net]
    if {$driver eq ""} {
      return [list other {}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $inst]
    }
    if {![string match BUF* $master]} {
      return [list other {}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other {}]
}

proc tq_pc_gate_above {flop} {
  lassign [tq_pc_clock_source [$flop findITerm CLK]] kind gate
  return [expr {$kind eq "gate" ? $gate : ""}]
}

# Nets below a net, through buffers only
proc tq_pc_subtree_nets {start} {
  set nets {}
  set todo [list $start]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Nets of the ungated tree below the clock port
proc tq_pc_tree_nets {block} {
  return [tq_pc_subtree_nets [[$block findBTerm clk] getNet]]
}

# The sink of a net nearest to a point, and its distance in um
proc tq_pc_nearest_sink {net x y dbu skip} {
  set best ""
  set best_d 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" || [$iterm getInst] eq $skip} continue
    lassign [$iterm getAvgXY] ok sx sy
    set d [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
    if {$best eq "" || $d < $best_d} {
      set best $iterm
      set best_d $d
    }
  }
  return [list $best $best_d]
}

# The net within reach of a pin, among candidates, whose nearest sink's arrival lies nearest to a target
proc tq_pc_choose_net {candidates iterm target reach dbu} {
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_error 0
  set best_arrival 0
  set best_d 0
  foreach net $candidates {
    # Nets named inside a module are left out: a buffer of the top hung on one stopped repair_design with
    # ORD-2018 (flow/post_cts.tcl). An escaped slash belongs to a name of the top.
    if {$net eq [$iterm getNet] || [regexp {(^|[^\\])/} [$net getName]]} continue
    lassign [tq_pc_nearest_sink $net $px $py $dbu [$iterm getInst]] sink d
    if {$sink eq "" || $d > $reach} continue
    set t [tq_pc_arrival $sink]
    if {$best eq "" || abs($t - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($t - $target)}]
      set best_arrival $t
      set best_d $d
    }
  }
  return [list $best $best_arrival $best_d]
}

# Arrivals of the port registers against the mean: count beyond the margin and the worst difference
proc tq_port_clock_report {block label margin {registers ""}} {
  set mean [tq_pc_mean_arrival $block]
  if {$registers eq ""} {
    set registers [tq_pc_port_registers $block]
  }
  set over 0
  set worst 0.0
  set worst_name ""
  foreach flop $registers {
    set error [expr {[tq_pc_arrival [$flop findITerm CLK]] - $mean}]
    if {abs($error) > $margin} {
      incr over
    }
    if {abs($error) > abs($worst)} {
      set worst $error
      set worst_name [$flop getName]
    }
  }
  puts [format "port_clock: %s: %d port registers, mean arrival %.1f ps, %d beyond %.0f ps, worst %+.1f ps at %s" \
    $label [llength $registers] $mean $over $margin $worst $worst_name]
  set errors [lmap flop $registers {list [$flop getName] [expr {[tq_pc_arrival [$flop findITerm CLK]] - $mean}]}]
  set errors [lsort -real -decreasing -index 1 [lmap entry $errors {list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1]}]]
  foreach entry [lrange $errors 0 4] {
    puts [format "port_clock:   %+.1f ps at %s" [lindex $entry 2] [lindex $entry 0]]
  }
  return [list $mean $registers $over $worst]
}

# One round: choose every new connection on the timing as it stands, then make them. A move is made only
# where the arrival that it is expected to give lies at least 5 ps nearer to the mean.
proc tq_pc_round {block label margin reach registers changed_name visited_name} {
  upvar $changed_name changed
  upvar $visited_name visited
  set dbu [$block getDbUnitsPerMicron]
  lassign [tq_port_clock_report $block $label $margin $registers] mean registers over worst
  set is_port [dict create]
  foreach flop $registers {
    dict set is_port [$flop getName] 1
  }

  # Sort the registers beyond the margin into gated groups and single registers
  set gates [dict create]
  set singles {}
  foreach flop $registers {
    set error [expr {[tq_pc_arrival [$flop findITerm CLK]] - $mean}]
    if {abs($error) <= $margin} continue
    set gate [tq_pc_gate_above $flop]
    if {$gate ne "" && ![dict exists $visited gate:[$gate getName]]
        && [lindex [tq_pc_clock_source [$gate findITerm CLK]] 0] eq "root"} {
      # The gate moves all of its registers, port registers or not; the repair after the tree takes
      # the others' paths
      if {[llength [tq_pc_gate_registers $gate]]} {
        dict set gates [$gate getName] $gate
        continue
      }
    }
    lappend singles [list $flop $error]
  }

  set moves {}
  set tree [tq_pc_tree_nets $block]
  foreach gate [dict values $gates] {
    # The registers of one gate spread over tens of ps, so the gate aims at the middle of their range
    set below [tq_pc_gate_registers $gate]
    set ports [lmap flop $below {expr {[dict exists $is_port [$flop getName]] ? $flop : [continue]}}]
    set errors [lsort -real [lmap flop $ports {expr {[tq_pc_arrival [$flop findITerm CLK]] - $mean}}]]
    set low [lindex $errors 0]
    set high [lindex $errors end]
    set error [expr {($low + $high) / 2.0}]
    set group_worst [expr {max(abs($low), abs($high))}]
    set clk [$gate findITerm CLK]
    set now [tq_pc_arrival $clk]
    lassign [tq_pc_choose_net $tree $clk [expr {$now - $error}] $reach $dbu] net arrival d
    set shift [expr {$net eq "" ? 0.0 : $arrival - $now}]
    set expected [expr {max(abs($low + $shift), abs($high + $shift))}]
    if {$expected > $group_worst - 5.0} {
      puts [format "port_clock: gate %s (%d port registers of %d, %+.1f to %+.1f ps): no net of the tree within %.0f um comes nearer, left as it is" \
        [$gate getName] [llength $ports] [llength $below] $low $high $reach]
      # Its registers are moved one by one within its own subtree instead, from this round on
      dict set visited gate:[$gate getName] 1
      foreach flop $ports {
        set flop_error [expr {[tq_pc_arrival [$flop findITerm CLK]] - $mean}]
        if {abs($flop_error) > $margin} {
          lappend singles [list $flop $flop_error]
        }
      }
      continue
    }
    puts [format "port_clock: gate %s (%d port registers of %d, %+.1f to %+.1f ps): clock %.1f ps from %s, now %s, %.1f ps, nearest sink %.1f um" \
      [$gate getName] [llength $ports] [llength $below] $low $high $now [[$clk getNet] getName] [$net getName] $arrival $d]
    lappend moves [list $clk $net 0.0]
  }
  # A single register joins the net of the tree, within a reach of at most 40 um, whose nearest sink is
  # clocked nearest to the mean, and never a net that it has left. At most four registers join one net
  # in a round, so that its load changes little.
  set single_reach [expr {min($reach, 40.0)}]
  set joined [dict create]
  foreach entry $singles {
    lassign $entry flop error
    set clk [$flop findITerm CLK]
    dict lappend visited [$flop getName] [[$clk getNet] getName]
    set left [dict get $visited [$flop getName]]
    # A register stays below its own clock gate, or on the ungated tree
    lassign [tq_pc_clock_source $clk] kind gate
    if {$kind eq "other"} {
      puts [format "port_clock: register %s (%+.1f ps): its clock comes through a cell other than a buffer, left as it is" \
        [$flop getName] $error]
      continue
    }
    set nets [expr {$kind eq "root" ? $tree : [tq_pc_subtree_nets [[$gate findITerm GCLK] getNet]]}]
    set candidates {}
    foreach net $nets {
      set name [$net getName]
      if {$name in $left || ([dict exists $joined $name] && [dict get $joined $name] >= 4)} continue
      lappend candidates $net
    }
    lassign [tq_pc_choose_net $candidates $clk $mean $single_reach $dbu] net arrival d
    set expected [expr {$net eq "" ? $error : $arrival - $mean}]
    if {abs($expected) > abs($error) - 5.0} {
      puts [format "port_clock: register %s (%+.1f ps): no net of the tree within %.0f um comes nearer, left as it is" \
        [$flop getName] $error $single_reach]
      continue
    }
    puts [format "port_clock: register %s (%+.1f ps) from %s to %s, whose nearest sink is clocked at %.1f ps, %.1f um away" \
      [$flop getName] $error [[$clk getNet] getName] [$net getName] $arrival $d]
    dict incr joined [$net getName]
    lappend moves [list $clk $net $error]
  }

  set applied {}
  foreach move $moves {
    lassign $move iterm net error
    set old [$iterm getNet]
    dict set changed [$old getName] 1
    dict set changed [$net getName] 1
    $iterm disconnect
    $iterm connect $net
    lappend applied [list $iterm $old $net $error]
  }
  puts "port_clock: $label: [llength $moves] clock pins moved"
  return [list $worst $applied]
}

# Balance in rounds, each timed again by the command retime, until no move is left or rounds run out.
# After each round, a register that came out further from the mean than before its move goes back to
# its net. A round that still leaves the worst port register further from the mean than it found it is
# undone, and the step ends there: on B0's first tree (cts-b0-1) three rounds without this guard took the worst from
# +138.0 to +177.1 ps, since registers moved onto a net delay every other load of it. With retime
# empty, one round is made and not timed again. Returns the names of the nets that changed.
proc tq_port_clock_balance {block margin reach rounds retime} {
  set changed [dict create]
  set visited [dict create]
  set registers [tq_pc_port_registers $block]
  if {$retime eq ""} {
    set rounds 1
  }
  set last {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [tq_pc_round $block "round $round" $margin $reach $registers changed visited] worst applied
    if {![llength $applied]} {
      break
    }
    if {$retime eq ""} {
      break
    }
    {*}$retime

    # Take back each move that left its own register further from the mean than before
    set mean [tq_pc_mean_arrival $block]
    set kept {}
    set taken_back 0
    foreach move $applied {
      lassign $move iterm old net error
      set inst [$iterm getInst]
      if {[tq_pc_is_register $inst] && abs([tq_pc_arrival $iterm] - $mean) > abs($error)} {
        $iterm disconnect
        $iterm connect $old
        incr taken_back
      } else {
        lappend kept $move
      }
    }
    if {$taken_back} {
      puts "port_clock: round $round: $taken_back moves taken back, their registers came out further from the mean"
      {*}$retime
    }
    set applied $kept
    lassign [tq_port_clock_report $block "after round $round" $margin $registers] mean ignored over now
    if {abs($now) > abs($worst)} {
      foreach move [lreverse $applied] {
        lassign $move iterm old net
        $iterm disconnect
        $iterm connect $old
      }
      {*}$retime
      puts [format "port_clock: round %d undone, it took the worst from %+.1f to %+.1f ps" $round $worst $now]
      break
    }
  }
  if {$retime ne ""} {
    tq_port_clock_report $block after $margin $registers
  } else {
    puts "port_clock: not timed again after the moves"
  }
  puts "port_clock: [dict size $changed] nets changed"
  return [dict keys $changed]
}
