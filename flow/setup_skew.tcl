# Clock arrival of the capture registers of the worst setup paths (useful skew)
#
# The tree builder balances gated branches against free ones coarsely, and the registers' arrivals
# spread over more than 100 ps. On B0's tree (cts-b0-3) the units' mean arrivals differ by 77 ps, and the
# worst paths of its global route ran from u_tiles/out_pair, clocked at 591 ps, into the tr_coef
# registers, clocked at 436 ps at SS: 155 ps of the period went to skew, and the path missed by 63.5 ps.
# A0's worst path of drt-a0-16 lost 77 ps the same way.
#
# tq_setup_skew clocks such a capture register later, with no new cell: its clock pin moves to another
# net of its own subtree (below the same clock gate, or on the ungated tree, through buffers only), within
# a reach of 40 um, whose nearest sink is clocked later by about what the path misses. The shift is held
# below the setup slack of the paths that the register launches and below the hold slack at its data
# and scan inputs, each less a margin, and below a cap. The step runs before repair_timing, which then
# repairs what is left. Each round is timed again by the command retime; a move that left the worse of
# its register's capture and launch slacks lower than it found it is taken back, and a round is undone
# unless it cuts the shortfall against the target (below). At most four registers join one net in a round.
#
# Needs flow/port_clock.tcl (the tq_pc_* procedures). Timing must be propagated, with parasitics, on entry.

# Worst setup slack of a pin in ps, or the given default where no path is timed through it
proc tq_ss_pin_slack {name kind default} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return $default
  }
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack] || $slack > 1e20 || $slack < -1e20} {
    return $default
  }
  return $slack
}

# Setup slack of the paths that a register launches, and hold slack at its inputs
proc tq_ss_limits {inst} {
  set name [$inst getName]
  set out 1e6
  foreach pin {Q QN} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set out [expr {min($out, [tq_ss_pin_slack $name/$pin max 1e6])}]
    }
  }
  set hold 1e6
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set hold [expr {min($hold, [tq_ss_pin_slack $name/$pin min 1e6])}]
    }
  }
  return [list $out $hold]
}

# Capture slack of a register: the worst setup slack at its data and scan inputs
proc tq_ss_capture_slack {inst} {
  set name [$inst getName]
  set slack 1e6
  foreach pin {D SI} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set slack [expr {min($slack, [tq_ss_pin_slack $name/$pin max 1e6])}]
    }
  }
  return $slack
}

# One round: registers at the ends of the worst paths, each moved to a later net where its limits allow
proc tq_ss_round {block label count target margin hold_margin max_shift reach joined_name} {
  upvar $joined_name joined
  set dbu [$block getDbUnitsPerMicron]
  set tree [tq_pc_tree_nets $block]
  set subtrees [dict create]
  set moves {}
  set seen [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -slack_max $target]
  puts "setup_skew: $label: [llength $paths] endpoints below $target ps"
  # Read every path before any other timing query: a later query (a hold slack) frees the path objects,
  # and reading one afterwards stopped the session (SIGABRT in Properties::getProperty)
  set ends {}
  foreach path $paths {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set skipped [dict create]
  foreach end $ends {
    lassign $end pin slack
    # An output port has no cell, and sta_to_db_inst of nothing may crash the session
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      dict incr skipped "not a register"
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![tq_pc_is_register $inst]} {
      dict incr skipped "not a register"
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set clk [$inst findITerm CLK]
    lassign [tq_pc_clock_source $clk] kind gate
    if {$kind eq "other"} {
      dict incr skipped "clock through another cell"
      continue
    }
    lassign [tq_ss_limits $inst] out hold
    set allowed [expr {min($max_shift, $out - $margin, $hold - $hold_margin)}]
    set want [expr {$target - $slack}]
    set shift [expr {min($want, $allowed)}]
    if {$shift < 10.0} {
      dict incr skipped "no room"
      continue
    }
    if {$kind eq "root"} {
      set nets $tree
    } else {
      set key [$gate getName]
      if {![dict exists $subtrees $key]} {
        dict set subtrees $key [tq_pc_subtree_nets [[$gate findITerm GCLK] getNet]]
      }
      set nets [dict get $subtrees $key]
    }
    set candidates {}
    foreach net $nets {
      if {[dict exists $joined [$net getName]] && [dict get $joined [$net getName]] >= 4} continue
      lappend candidates $net
    }
    set now [tq_pc_arrival $clk]
    lassign [tq_pc_choose_net $candidates $clk [expr {$now + $shift}] $reach $dbu] net arrival d
    set gained [expr {$net eq "" ? 0.0 : $arrival - $now}]
    if {$gained < 10.0 || $gained > $allowed + 5.0} {
      dict incr skipped "no net within reach"
      continue
    }
    puts [format "setup_skew: %s (slack %.1f ps, launch slack %.1f, hold slack %.1f): clock %.1f ps from %s to %s, %.1f ps, %.1f um" \
      [$inst getName] $slack $out $hold $now [[$clk getNet] getName] [$net getName] $arrival $d]
    dict incr joined [$net getName]
    lappend moves [list $clk $net [expr {min($slack, $out)}]]
  }
  dict for {reason n} $skipped {
    puts "setup_skew: $label: $n endpoints left, $reason"
  }
  set applied {}
  foreach move $moves {
    lassign $move iterm net before
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend applied [list $iterm $old $net $before]
  }
  puts "setup_skew: $label: [llength $applied] clock pins moved"
  return $applied
}

# Shortfall against the target: the sum of (target - slack) over the worst endpoints below the target, in ps
proc tq_ss_shortfall {count target} {
  set sum 0.0
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
    -slack_max $target] {
    lappend slacks [get_property $path slack]
  }
  foreach slack $slacks {
    set sum [expr {$sum + $target - $slack}]
  }
  return [list $sum [llength $slacks]]
}

# Rounds until no move is left or rounds run out. Returns the names of the nets that changed.
# Moves change the load of the nets that they leave and join, and so the clocks of other registers on
# them: in the first probe on cts-a0-17 a round of 165 moves, each good for its own register, took the
# worst setup slack from -0.1 to -5.9 ps. A round is kept where it cuts the shortfall against the target
# over the worst endpoints and costs the worst slack at most 5 ps, which the repair after it takes.
proc tq_setup_skew {block count target margin hold_margin max_shift reach rounds retime} {
  set changed [dict create]
  set joined [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set before [expr {[sta::worst_slack_cmd max] * 1e12}]
    lassign [tq_ss_shortfall [expr {4 * $count}] $target] short_before n_before
    set applied [tq_ss_round $block "round $round" $count $target $margin $hold_margin $max_shift $reach joined]
    if {![llength $applied]} {
      break
    }
    {*}$retime
    # Take back each move that left its register's worse slack lower than before
    set kept {}
    set taken_back 0
    foreach move $applied {
      lassign $move iterm old net was
      set inst [$iterm getInst]
      set now [expr {min([tq_ss_capture_slack $inst], [lindex [tq_ss_limits $inst] 0])}]
      if {$now < $was} {
        $iterm disconnect
        $iterm connect $old
        incr taken_back
      } else {
        lappend kept $move
      }
    }
    if {$taken_back} {
      puts "setup_skew: round $round: $taken_back moves taken back"
      {*}$retime
    }
    set after [expr {[sta::worst_slack_cmd max] * 1e12}]
    lassign [tq_ss_shortfall [expr {4 * $count}] $target] short_after n_after
    puts [format "setup_skew: round %d: shortfall against %.0f ps %.0f ps over %d endpoints, before %.0f ps over %d" \
      $round $target $short_after $n_after $short_before $n_before]
    if {$short_after >= $short_before || $after < $before - 5.0} {
      foreach move [lreverse $kept] {
        lassign $move iterm old net
        $iterm disconnect
        $iterm connect $old
      }
      {*}$retime
      puts [format "setup_skew: round %d undone, worst setup slack %.1f ps against %.1f before" $round $after $before]
      break
    }
    foreach move $kept {
      lassign $move iterm old net
      dict set changed [$old getName] 1
      dict set changed [$net getName] 1
    }
    puts [format "setup_skew: after round %d: %d moves kept, worst setup slack %.1f ps (%.1f before), hold %.1f ps" \
      $round [llength $kept] $after $before [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  puts "setup_skew: [dict size $changed] nets changed"
  return [dict keys $changed]
}
