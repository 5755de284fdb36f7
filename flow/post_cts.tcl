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
foreach entry $::tq_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [tq_tree_leaf_nets $block $root_name]
  }
  set leaves [dict get $leaf_cache $root_name]
  if {![llength $leaves]} {
    error "post_cts: the tree of $root_name has no leaf net"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] ok px py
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

  # Add the buffer at the pin
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$count"]
  set net [odb::dbNet_create $block "clknet_macro_$count"]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($px)}] [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "post_cts: %s/%s on clkbuf_macro_%d from %s, leaf %s has a sink %.1f um away" $inst_name $pin_name \
    $count [$parent getName] [$best getName] [expr {$best_d / double($dbu)}]]
  incr count
}

global_connect
detailed_placement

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
detailed_placement

# Repair design and timing against them
# The flow's mode leaves the scan enable free, so repair_design buffers it here. A trial of the later stages can set POST_CTS_REPAIR to 0 to leave the repair out.
if {![info exists ::env(POST_CTS_REPAIR)] || $::env(POST_CTS_REPAIR)} {
  estimate_parasitics -placement
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}

# Delay chains on the pins that still miss hold (flow/hold_fix.tcl)
if {![info exists ::env(POST_CTS_REPAIR)] || $::env(POST_CTS_REPAIR)} {
  source $::env(PROJECT_DIR)/flow/hold_fix.tcl
}
