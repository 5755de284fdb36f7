# Scan chain order by clock branch
#
# The chains are stitched by location after the first global placement, before any clock tree exists, so
# a chain steps between registers of different clock gates thousands of times. Such a step is a direct
# QN to SI connection, and where the capturing register is clocked later than the launching one it needs
# hold buffers (16,247 at cts-a0-9, most on scan-in pins). Each chain keeps its registers and its ports,
# and is ordered again here: by clock gate, the latest-clocked gate first, so that each step between gates
# goes to an earlier clock; within a gate by leaf net; within a leaf by nearest neighbour.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Find the clock gate, or the root, above a leaf net
set ::scan_clock_cache [dict create]
proc scan_clock_source {net} {
  set leaf [$net getName]
  if {[dict exists $::scan_clock_cache $leaf]} {
    return [dict get $::scan_clock_cache $leaf]
  }
  set source root
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      set source [$inst getName]
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  dict set ::scan_clock_cache $leaf $source
  return $source
}

proc scan_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order points by nearest neighbour from a start
# Each point is {item x y}. Returns the items and the end point.
proc scan_nearest_path {points start} {
  set path {}
  set here $start
  while {[llength $points]} {
    set best 0
    set best_d -1
    set index 0
    foreach point $points {
      set d [scan_distance [lrange $point 1 2] $here]
      if {$best_d < 0 || $d < $best_d} {
        set best $index
        set best_d $d
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend path [lindex $point 0]
    set here [lrange $point 1 2]
  }
  return [list $path $here]
}

# Count the loads of a net, ports included
proc scan_load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Trace each chain back from its scan-out port
# The scan-out end moves to the new last flop at the last pin of the path that serves scan-out alone. A
# buffer nearer the old last flop can also drive that flop's functional loads (seen on cts-a0-13, where
# moving it rewired 18 functional pins), so it stays where it is.
set chains {}
set hops_before [dict create gate 0 leaf 0 wire 0]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set out_sink $port
  set exclusive 1
  set net [$port getNet]
  set flops {}
  while 1 {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
        break
      }
      utl::error FLW 921 "Scan chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_is_buffer $inst]} {
      if {![llength $flops] && $exclusive} {
        if {[scan_load_count $net] == 1} {
          set out_sink [$inst findITerm A]
        } else {
          set exclusive 0
        }
      }
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$driver getMTerm] getName] ne "QN" || [$inst findITerm SI] eq "NULL"} {
      utl::error FLW 922 "Scan chain $index: [$net getName] is driven by [$inst getName]"
    }
    lappend flops $inst
    set net [[$inst findITerm SI] getNet]
  }
  set flops [lreverse $flops]
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  lappend chains [list $index $flops $in_net $out_sink]
}

# Clock arrival of each gate's registers, as the mean of the slow and fast arrivals
estimate_parasitics -placement
set arrival_sum [dict create]
set arrival_count [dict create]
foreach chain $chains {
  foreach flop [lindex $chain 1] {
    set source [scan_clock_source [[$flop findITerm CLK] getNet]]
    if {[dict exists $arrival_count $source] && [dict get $arrival_count $source] >= 40} {
      continue
    }
    set pin [get_pins "[$flop getName]/CLK"]
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    dict incr arrival_count $source
    if {![dict exists $arrival_sum $source]} {
      dict set arrival_sum $source 0.0
    }
    dict set arrival_sum $source [expr {[dict get $arrival_sum $source] + $arrival}]
  }
}
set ::scan_gate_arrival [dict create]
dict for {source sum} $arrival_sum {
  dict set ::scan_gate_arrival $source [expr {$sum / [dict get $arrival_count $source]}]
}

# Count the steps of a chain between gates and between leaves, and its wire
proc scan_hops {flops} {
  set gate 0
  set leaf 0
  set wire 0
  set previous ""
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$previous ne ""} {
      set previous_net [[$previous findITerm CLK] getNet]
      if {[scan_clock_source $clock_net] ne [scan_clock_source $previous_net]} {
        incr gate
      } elseif {[$clock_net getName] ne [$previous_net getName]} {
        incr leaf
      }
      set wire [expr {$wire + [scan_distance [scan_location $flop] [scan_location $previous]]}]
    }
    set previous $flop
  }
  return [list $gate $leaf $wire]
}

# Order and stitch each chain again
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set totals [dict create gate_before 0 leaf_before 0 wire_before 0 gate_after 0 leaf_after 0 wire_after 0]
set orphans {}
foreach chain $chains {
  lassign $chain index flops in_net out_sink
  lassign [scan_hops $flops] gate leaf wire
  dict incr totals gate_before $gate
  dict incr totals leaf_before $leaf
  dict incr totals wire_before $wire

  # Group by gate and leaf
  set groups [dict create]
  foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    set source [scan_clock_source $clock_net]
    dict lappend groups $source [$clock_net getName] $flop
  }
  set sources [lsort -command {apply {{a b} {
    set ta [dict get $::scan_gate_arrival $a]
    set tb [dict get $::scan_gate_arrival $b]
    return [expr {$ta > $tb ? -1 : ($ta < $tb ? 1 : 0)}]
  }}} [dict keys $groups]]

  # Visit leaves in nearest order from the scan-in end, and flops within each leaf likewise
  set here [scan_location [lindex $flops 0]]
  set order {}
  foreach source $sources {
    set leaves [dict create]
    foreach {leaf flop} [dict get $groups $source] {
      dict lappend leaves $leaf $flop
    }
    set centres {}
    dict for {leaf members} $leaves {
      set sx 0
      set sy 0
      foreach flop $members {
        lassign [scan_location $flop] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set count [llength $members]
      lappend centres [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
    }
    lassign [scan_nearest_path $centres $here] leaf_order here
    foreach leaf $leaf_order {
      set points [lmap flop [dict get $leaves $leaf] {concat [list $flop] [scan_location $flop]}]
      lassign [scan_nearest_path $points $here] path here
      lappend order {*}$path
    }
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 923 "Scan chain $index: [llength $order] flops ordered of [llength $flops]"
  }

  # Reconnect scan-in, each QN to the next SI, and the last QN to scan-out
  set net $in_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    if {$old ne "NULL" && $old ne $in_net} {
      lappend orphans $old
    }
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $out_sink disconnect
  $out_sink connect $net

  lassign [scan_hops $order] gate leaf wire
  dict incr totals gate_after $gate
  dict incr totals leaf_after $leaf
  dict incr totals wire_after $wire
  puts [format "Scan order: chain %2d, %d flops, %d gates, steps between gates %d, between leaves %d" \
    $index [llength $order] [llength $sources] $gate $leaf]
  puts $report "$index [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

# Remove buffers, and chains of them, that fed only a scan input before
set removed 0
set orphans [lsort -unique $orphans]
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
  set driver [scan_driver $net]
  if {$driver eq "" || ![scan_is_buffer [$driver getInst]]} continue
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend orphans $input
  }
  incr removed
}

puts [format "Scan order: steps between gates %d before, %d after; between leaves %d before, %d after" \
  [dict get $totals gate_before] [dict get $totals gate_after] \
  [dict get $totals leaf_before] [dict get $totals leaf_after]]
puts [format "Scan order: chain wire %.0f um before, %.0f um after; %d scan buffers removed" \
  [expr {[dict get $totals wire_before] / double($dbu)}] [expr {[dict get $totals wire_after] / double($dbu)}] $removed]
