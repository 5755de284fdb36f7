# After the clock tree

# Collect leaf nets of a register tree
# A leaf net is driven by a buffer of the tree and reaches flop clock pins with no clock gate between it
# and the root.
proc tq_tree_leaf_nets {block root_name} {
  set leaves {}
  set todo [list [$block findNet $root_name]]
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set has_flop 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[regexp {DFF|SDF} $master]} {
        set has_flop 1
      }
    }
    if {$has_flop && [$net getName] ne $root_name} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the distance from a point to the nearest sink of a net
proc tq_nearest_sink_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# Find the clock gate above a register, through the buffers of the tree
proc tq_gate_above {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Tell whether every register below a clock gate takes its D from a macro
proc tq_capture_only {gate} {
  set todo [list [[$gate findITerm GCLK] getNet]]
  set registers 0
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend todo $out
        }
        continue
      }
      set data [$inst findITerm D]
      if {$data eq "NULL"} continue
      set source ""
      if {[$data getNet] ne "NULL"} {
        foreach driver [[$data getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            set source [$driver getInst]
          }
        }
      }
      if {$source eq "" || ![[$source getMaster] isBlock]} {
        return 0
      }
      incr registers
    }
  }
  return [expr {$registers > 0}]
}

# Find the gate of the registers that capture a macro's read data, where that gate clocks nothing else
proc tq_capture_gate {macro} {
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock]} continue
      set gate [tq_gate_above $inst]
      if {$gate ne "" && [tq_capture_only $gate]} {
        return $gate
      }
      return ""
    }
  }
  return ""
}

# Add a buffer at a macro clock pin, fed from a net of the tree
proc tq_hang_macro_clock {block master iterm parent index} {
  lassign [$iterm getAvgXY] ok px py
  set buffer [odb::dbInst_create $block $master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# Clock arrival of a pin at the latest corner, on placement parasitics, in the libraries' time unit (ps)
proc tq_pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "post_cts: timing has no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "post_cts: pin $name has no arrival ($arrival)"
  }
  return $arrival
}

# Registers that drive a macro's inputs, through at most three levels of logic
proc tq_write_registers {macro} {
  set registers [dict create]
  set todo {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] eq "CLOCK"} continue
    if {[string match *clk [[$iterm getMTerm] getName]]} continue
    lappend todo [list [$iterm getNet] 0]
  }
  set seen [dict create]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net depth
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} continue
      set clk [$inst findITerm CLK]
      if {$clk ne "NULL"} {
        dict set registers [$inst getName] $clk
      } elseif {$depth < 3} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend todo [list [$input getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# Nets of the ungated tree below a root, through buffers and inverters, with the pin that drives each
proc tq_ungated_tree_nets {block root_name} {
  set nets {}
  set todo [list [list [$block findNet $root_name] ""]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] net driver
    set todo [lrange $todo 1 end]
    lappend nets [list $net $driver]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend todo [list [$out getNet] $out]
        }
      }
    }
  }
  return $nets
}

# Distance from a point to the nearest pin of a net
proc tq_net_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# The net of the ungated tree that clocks a tile RAM (see the loop below)
proc tq_ram_clock_net {block macro iterm root_name} {
  set dbu [$block getDbUnitsPerMicron]
  set reach 60
  if {[env_var_exists_and_non_empty TQ_RAM_CLOCK_REACH_UM]} {
    set reach $::env(TQ_RAM_CLOCK_REACH_UM)
  }
  lassign [$iterm getAvgXY] ok px py
  set clocks [tq_write_registers $macro]
  if {![llength $clocks]} {
    error "post_cts: [$macro getName] has no write register"
  }
  set target ""
  foreach clk $clocks {
    set t [tq_pin_arrival $clk]
    if {$target eq "" || $t < $target} {
      set target $t
    }
  }
  # The macro's own clock buffer and its wire add about 80 ps (76 to 88 ps on the first tree that used
  # this choice)
  set target [expr {$target - $::tq_ram_clock_buffer_ps}]
  set best ""
  set best_error 0
  set best_arrival 0
  set nearest ""
  set nearest_d 0
  foreach entry [tq_ungated_tree_nets $block $root_name] {
    lassign $entry net driver
    # Nets inside a module, such as the tree's delay nets, are left out: a top-level buffer hung on one
    # stopped repair_design with ORD-2018.
    if {$driver eq "" || [string first / [$net getName]] >= 0} continue
    set d [expr {[tq_net_distance $net $px $py] / double($dbu)}]
    if {$nearest eq "" || $d < $nearest_d} {
      set nearest $net
      set nearest_d $d
    }
    if {$d > $reach} continue
    set t [tq_pin_arrival $driver]
    if {$best eq "" || abs($t - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($t - $target)}]
      set best_arrival $t
    }
  }
  if {$best eq ""} {
    error "post_cts: no net of the ungated tree of $root_name within $reach um of [$macro getName] (nearest [format %.1f $nearest_d] um)"
  }
  puts [format "post_cts: %s: %d write registers, earliest clock %.1f ps; net %s arrives at %.1f ps" \
    [$macro getName] [llength $clocks] [expr {$target + $::tq_ram_clock_buffer_ps}] [$best getName] $best_arrival]
  return $best
}

# Hang the SRAM clock pins on the register tree
# Each pin that pre_cts.tcl took off gets a buffer of its own beside it. The buffer's input joins the net
# that feeds the driver of the leaf net whose nearest sink lies closest to the pin, so the pin is clocked
# about when the flops of that leaf are. Put straight on a leaf net, a pin 45 to 100 um from the leaf's
# sinks was clocked up to 170 ps after them at SS, and the macro's inputs then missed hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_cache [dict create]
set count 0
set ::tq_ram_clock_buffers {}
set ::tq_ram_clock_buffer_ps 80.0

# Choose the clock net of each tile RAM from the timing of the tree as built
# The timing graph is built afresh for the choice and dropped before the edits.
sta::network_changed
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ram_parent [dict create]
foreach entry $::tq_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  if {[tq_capture_gate $macro] ne ""} {
    dict set ram_parent $inst_name/$pin_name [tq_ram_clock_net $block $macro [$macro findITerm $pin_name] $root_name]
  }
}
sta::network_changed

foreach entry $::tq_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [tq_tree_leaf_nets $block $root_name]
  }
  set leaves [dict get $leaf_cache $root_name]
  if {![llength $leaves]} {
    error "post_cts: the tree of $root_name has no leaf net"
  }
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [$iterm getAvgXY] ok px py

  # Clock a tile RAM at the arrival of its write registers
  # Its read data goes straight into registers behind a gate of their own, and taking the RAM's clock
  # from that gate's input net clocked the RAM 191 ps after its write-data registers (grt-repair-a0-14),
  # so that the write inputs missed hold by 114 ps. The RAM now takes its clock from the net of the
  # ungated tree, within TQ_RAM_CLOCK_REACH_UM of its clock pin, whose arrival lies closest to the
  # earliest clock arrival of its write registers; the read side has most of a cycle to the capture
  # registers (the RAM's clock-to-output is about 220 ps).
  set gate [tq_capture_gate $macro]
  if {$gate ne ""} {
    set parent [dict get $ram_parent $inst_name/$pin_name]
    tq_hang_macro_clock $block $macro_buffer $iterm $parent $count
    puts [format "post_cts: %s/%s on clkbuf_macro_%d from %s (capture gate %s)" $inst_name $pin_name $count \
      [$parent getName] [$gate getName]]
    lappend ::tq_ram_clock_buffers [list $count $inst_name $gate]
    incr count
    continue
  }

  set best ""
  set best_d 0
  foreach net $leaves {
    set d [tq_nearest_sink_distance $net $px $py]
    if {$best eq "" || $d < $best_d} {
      set best $net
      set best_d $d
    }
  }

  # Find the net above the leaf
  set parent ""
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set parent [[[$leaf_iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq "" || $parent eq "NULL"} {
    error "post_cts: no net feeds the driver of [$best getName]"
  }

  tq_hang_macro_clock $block $macro_buffer $iterm $parent $count
  puts [format "post_cts: %s/%s on clkbuf_macro_%d from %s, leaf %s has a sink %.1f um away" $inst_name $pin_name \
    $count [$parent getName] [$best getName] [expr {$best_d / double($dbu)}]]
  incr count
}

global_connect
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)

# Report each tile RAM's clock against its write and capture registers, as placed
sta::network_changed
estimate_parasitics -placement
foreach entry $::tq_ram_clock_buffers {
  lassign $entry index inst_name gate
  set macro [$block findInst $inst_name]
  set ram [tq_pin_arrival [[$block findInst clkbuf_macro_$index] findITerm Y]]
  set write {}
  foreach clk [tq_write_registers $macro] {
    lappend write [tq_pin_arrival $clk]
  }
  set write [lsort -real $write]
  set capture [tq_pin_arrival [$gate findITerm GCLK]]
  puts [format "post_cts: %s clocked at %.1f ps, write registers %.1f to %.1f ps, capture gate output %.1f ps" \
    $inst_name $ram [lindex $write 0] [lindex $write end] $capture]
}
sta::network_changed

# Read the constraints again
# The tree is built, so port budgets now count from the registers' mean clock arrival.
# A database placed under the func constraints still holds their case analysis, which read_sdc adds to,
# so it is removed first.
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports {scan_en test_mode}]
set ::clock_tree_built 1
read_sdc $::env(TQ_SDC)

# Repeat the clock nets whose loads lie far to one side of their driver (flow/clock_repeat.tcl)
source $::env(PROJECT_DIR)/flow/clock_repeat.tcl
global_connect
detailed_placement {*}$::env(TQ_DETAIL_PLACEMENT_ARGS)

# Order the scan chains by clock branch (flow/scan_order.tcl), on the propagated clock
# The order sets which registers begin and end each chain, and those registers are on the scan ports'
# paths, so the order comes before the port-clock step below. Ordered after it, as up to commit e1df06a,
# chains 10 and 11 began at u_config/sig_flat[75] and [193], whose gated branch the step had never seen:
# sign-off read them 86 ps after the mean at SS (so-a0-18), where the step's own list of 419 registers
# had ended within 30 ps.
set_propagated_clock [all_clocks]
if {[env_var_equals FROZEN_NETLIST 1]} {
  puts "Scan order: skipped, the netlist is frozen with its chains"
} else {
  source $::env(PROJECT_DIR)/flow/scan_order.tcl
}

# Bring the port registers' clock arrival near the registers' mean, where sign-off holds it
# (flow/port_clock.tcl). No cell is added; clock pins change nets.
# The timer follows each connection as it is made, so a round is timed again by new estimates alone.
# sta::network_changed must not be used here: after it the constraints read above were gone, and the
# tree's database of cts-b0-1 was written with an empty SDC, so that its repairs timed nothing.
source $::env(PROJECT_DIR)/flow/port_clock.tcl
proc tq_port_clock_retime {} {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
tq_port_clock_retime
tq_port_clock_balance $block $::env(PORT_CLOCK_MARGIN_PS) $::env(PORT_CLOCK_REACH_UM) 3 tq_port_clock_retime
set sdc_check [file join $::env(RESULTS_DIR) 4_1_port_clock_check.sdc]
write_sdc -no_timestamp $sdc_check
set sdc_text [read [set sdc_file [open $sdc_check]]]
close $sdc_file
file delete $sdc_check
if {[regexp -all {create_clock } $sdc_text] != 1 || [regexp -all {set_input_delay } $sdc_text] < 100} {
  error "post_cts: the constraints did not survive the port-clock step"
}

# Repair runs in a session of its own (flow/cts_repair.tcl)
