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
