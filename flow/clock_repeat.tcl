# Clock net repeaters after the tree
#
# Legalization and the tree builder's own estimates leave some clock nets far longer than one stage can
# drive. In run drt-a0-10 clkbuf_2_3_0_u_tiles/capture_clk1 stood at (308, 6) um with its ten leaf
# buffers at x = 382 to 394 um. The net was routed over 335 um (85.8 fF), and its leaf buffers saw
# 0.74 ns of input slew at SS in the sign-off run, which broke hold, clock slew and port skew. One
# repeater at the loads' centroid (run cts-a0-11) left both halves long: with global-route parasitics
# the repeater of clknet_2_1_0_u_tiles/capture_clk1 took 120 ps at FF and the leaf buffer after it 216 ps.
#
# So the loads of a clock net that reaches further than CLOCK_REPEAT_UM from its driver are grouped into
# clusters of at most CLOCK_CLUSTER_UM radius, and each cluster away from the driver gets a buffer at its
# centroid. The driver's net then carries only the buffers' inputs, and each buffer drives a short net.
# A clock gate that drives such a net gets one buffer beside it, since the gate is a weak driver.

set repeat_um [expr {[info exists ::env(CLOCK_REPEAT_UM)] ? $::env(CLOCK_REPEAT_UM) : 60}]
set cluster_um [expr {[info exists ::env(CLOCK_CLUSTER_UM)] ? $::env(CLOCK_CLUSTER_UM) : 20}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeat_cell BUFx12_ASAP7_75t_L

# Find the long clock nets
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set span 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master]} {
    continue
  }
  lassign [$driver getAvgXY] ok dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      set span [expr {max($span, (abs($x - $dx) + abs($y - $dy)) / double($dbu))}]
    }
  }
  if {$span > $repeat_um} {
    lappend long_nets [list [$net getName] $master $span]
  }
}

# Give insert_buffer a parasitics state to update, since the tree builder leaves none (EST-0104)
estimate_parasitics -placement

set repeat_count 0
foreach entry $long_nets {
  lassign $entry net_name master span
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list [$iterm getInst] [$iterm getMTerm] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  lassign [$driver getAvgXY] ok dx dy
  set dx [expr {$dx / double($dbu)}]
  set dy [expr {$dy / double($dbu)}]

  # Cluster the loads, each around the load furthest from the driver that is still free
  set clusters {}
  if {[string match ICG* $master]} {
    lappend clusters [list $loads $dx $dy]
  } else {
    set free $loads
    while {[llength $free]} {
      set seed [lindex [lsort -real -decreasing -index 0 [lmap load $free {
        list [expr {abs([lindex $load 2] - $dx) + abs([lindex $load 3] - $dy)}] $load
      }]] 0 1]
      lassign $seed - - seed_x seed_y
      set members {}
      set rest {}
      foreach load $free {
        lassign $load - - x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= 2 * $cluster_um} {
          lappend members $load
        } else {
          lappend rest $load
        }
      }
      set free $rest
      set cx [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 3}]] / [llength $members]}]
      if {abs($cx - $dx) + abs($cy - $dy) > $cluster_um} {
        lappend clusters [list $members $cx $cy]
      }
    }
  }

  # Insert one buffer for each cluster
  set sta_pins [dict create]
  # The timer and the database escape the names' slashes differently, so both drop the backslashes
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    dict set sta_pins [string map {\\ ""} [get_full_name $pin]] $pin
  }
  foreach cluster $clusters {
    lassign $cluster members cx cy
    set pins {}
    foreach load $members {
      lassign $load inst mterm
      set pin_name [string map {\\ ""} "[$inst getName]/[$mterm getName]"]
      if {![dict exists $sta_pins $pin_name]} {
        error "clock_repeat: the timer has no pin $pin_name on $net_name"
      }
      lappend pins [dict get $sta_pins $pin_name]
    }
    insert_buffer -buffer_cell $repeat_cell -load_pins $pins -location [list $cx $cy] \
      -buffer_name "clkrep_$repeat_count" -net_name "clkrep_net_$repeat_count"

    # Mark the buffer's output net as a clock net
    lassign [lindex $members 0] inst mterm
    set new_net [[$inst findITerm [$mterm getName]] getNet]
    if {$new_net eq "NULL" || $new_net eq $net} {
      error "clock_repeat: no buffer was inserted on $net_name"
    }
    $new_net setSigType CLOCK
    incr repeat_count
  }
  puts [format "clock_repeat: %s (%s) reaches %.1f um, %d loads, %d buffers" $net_name $master $span \
    [llength $loads] [llength $clusters]]
}
puts "clock_repeat: $repeat_count buffers on [llength $long_nets] clock nets"
