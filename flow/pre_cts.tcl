# Before the clock tree
#
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder puts SRAM clock pins on a macro tree of their own, which clocks them well ahead of
# their flops. Take them off the clock net here; post_cts.tcl hangs each on the nearest leaf of the
# register tree.
set ::tq_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::tq_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::tq_macro_clock_pins] macro clock pins taken off the clock net"
if {[llength $::tq_macro_clock_pins] != 16} {
  error "pre_cts: expected 16 macro clock pins (8 macros with clk, 4 with wclk and rclk), found [llength $::tq_macro_clock_pins]"
}

# Move each clock gate to the centroid of the registers it clocks
# Placed by its enable logic, a gate can stand far from its registers: in run cts-a0-12 the input of
# u_tiles/u_capture_gate1 was fed over a 183 ps stage and its subtree took another 300 ps at SS, so the
# capture registers were clocked 400 ps after the tile RAM that feeds them. At the centroid the gate's
# own subtree is compact, and the tree builder buffers its input as one sink of the tree above. The move
# is off unless CLOCK_GATE_AT_SINKS is 1; detailed placement after the tree legalizes the gates.
if {[info exists ::env(CLOCK_GATE_AT_SINKS)] && $::env(CLOCK_GATE_AT_SINKS)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates_moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    set sx 0.0
    set sy 0.0
    set n 0
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
      }
    }
    if {$n == 0} {
      continue
    }
    lassign [$inst getLocation] old_x old_y
    set new_x [expr {int($sx / $n)}]
    set new_y [expr {int($sy / $n)}]
    $inst setLocation $new_x $new_y
    puts [format "pre_cts: %s moved %.1f um to the centroid of its %d sinks" [$inst getName] \
      [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}] $n]
    incr gates_moved
  }
  puts "pre_cts: $gates_moved clock gates moved"
}
