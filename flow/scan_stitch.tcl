# Scan chain stitching

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[string match *reset_sync* [$inst getName]]} {
    utl::error FLW 911 "Synchronizer flop [$inst getName] has a scan input"
  }
  lappend flops $inst
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 912 "[llength $flops] scan flops for $chain_count chains"
}
puts "Scan stitch: [llength $flops] scan flops in $chain_count chains"

# Place the cells roughly if the flow has not
# ORFS skips the skip-io placement when every pin is placed, which the floorplan does, and leaves every
# flop at the origin. The same placement is run here. The next global placement starts again from the centre.
set unplaced 0
foreach inst $flops {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan stitch: $unplaced scan flops unplaced, running the skip-io placement"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Keep the chains of a frozen netlist as they are
# Its scan_chains.txt comes with the netlist (make b0-netlist).
if {[env_var_equals FROZEN_NETLIST 1]} {
  puts "Scan stitch: skipped, the netlist is frozen with its chains"
  return
}

# Order a strip of flops in bands, alternating the direction from band to band
# A band of height h in a strip of d flops per unit area puts neighbours about 1 / (d h) + h / 3 apart,
# which is least at h = sqrt(3 / d).
proc serpentine {points height direction} {
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set band_height [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $points])))}]
  set bands [dict create]
  foreach point $points {
    dict lappend bands [expr {[lindex $point 2] / $band_height}] $point
  }
  set order [lsort -integer [dict keys $bands]]
  if {$direction eq "south"} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach band $order {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend path {*}$row
    set eastward [expr {!$eastward}]
  }
  return $path
}

# Take the flop centres, west to east
set points {}
foreach inst $flops {
  set box [$inst getBBox]
  lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set points [lsort -integer -index 1 $points]
set height [[$block getCoreArea] dy]

# Cut the core into columns of equal flop count, one chain in each
# Each chain runs north in the west half of its column and back south in the east half, so both of its ends
# lie near the south edge with the scan ports.
set chains {}
set start 0
for {set index 0} {$index < $chain_count} {incr index} {
  set end [expr {([llength $flops] * ($index + 1)) / $chain_count}]
  set column [lrange $points $start [expr {$end - 1}]]
  set half [expr {[llength $column] / 2}]
  set path [serpentine [lrange $column 0 [expr {$half - 1}]] $height north]
  lappend path {*}[serpentine [lrange $column $half end] $height south]
  lappend chains $path
  set start $end
}

# Stitch each chain from scan_in to scan_out, QN of each flop to SI of the next, and list it for the shift
# simulation
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set path [lindex $chains $index]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set wire 0
  set previous {}
  foreach point $path {
    set flop [lindex $point 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([lindex $point 1] - [lindex $previous 1]) \
        + abs([lindex $point 2] - [lindex $previous 2])}]
    }
    set previous $point
  }

  # Drive scan_out from the last flop, and remove its tie cell if nothing else uses it
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set users [$tied getITerms]
    set masters [lmap iterm $users {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -glob $masters TIE*]] == [llength $users]} {
      foreach iterm $users {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  set first [[lindex $path 0 0] getName]
  set last [[lindex $path end 0] getName]
  puts [format "Scan chain %2d: %d flops, %.1f um a hop on average" $index [llength $path] \
    [expr {[ord::dbu_to_microns $wire] / ([llength $path] - 1)}]]
  puts $report "$index [llength $path] $first $last"
}
close $report
