# Split of slow long nets

proc tq_eco_split_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Largest of the rise and fall values of a pin property, or "" where timing has none
proc tq_eco_split_max {pin property} {
  set best ""
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value eq "" || ![string is double -strict $value]} continue
    if {$best eq "" || $value > $best} {
      set best $value
    }
  }
  return $best
}

# The net's driver and loads, if it is a candidate by its pins; otherwise ""
proc tq_eco_split_pins {net min_fanout} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {$driver ne ""} {
        return ""
      }
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    } else {
      return ""
    }
  }
  if {$driver eq "" || [llength $loads] < $min_fanout} {
    return ""
  }
  set module [[$driver getInst] getModule]
  foreach iterm $loads {
    if {[[$iterm getInst] getModule] ne $module} {
      return ""
    }
  }
  return [list $driver $loads]
}

proc tq_eco_split_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pick the nets that the routed timing finds slow
# The ECO's repair times every net on placement estimates, since repair_design estimates them all again.
# On eco-a0-21 the extraction after routing then read 92 pins over the slew limit where the repair had
# read 9, and 63 of the 68 endpoints that failed setup at SS ran through u_transpose/net35226, a BUFx24
# driving 98 loads over 33 by 14 um, mostly on M2 and M3. So this runs with the routed parasitics read,
# before the repair, and picks the nets of one driver and at least TQ_SPLIT_MIN_FANOUT loads in one
# module, none at a port, with a load over TQ_SPLIT_SLEW_PS of slew, or with more than TQ_SPLIT_WIRE_PS
# from the driver to a load and under TQ_SPLIT_SLACK_PS of setup slack at the driver.
proc tq_eco_split_select {block} {
  set min_fanout [tq_eco_split_env TQ_SPLIT_MIN_FANOUT 8]
  set slew_limit [tq_eco_split_env TQ_SPLIT_SLEW_PS 320]
  set wire_limit [tq_eco_split_env TQ_SPLIT_WIRE_PS 50]
  set slack_limit [tq_eco_split_env TQ_SPLIT_SLACK_PS 10]
  set picked {}
  set looked 0
  foreach net [$block getNets] {
    set pins [tq_eco_split_pins $net $min_fanout]
    if {$pins eq ""} continue
    lassign $pins driver loads
    incr looked
    set drv [sta::find_pin [tq_eco_split_pin_name $driver]]
    if {$drv eq "NULL" || $drv eq ""} {
      error "eco_split: pin [tq_eco_split_pin_name $driver] not found in timing"
    }
    set slack [get_property $drv slack_max]
    set arrival(rise) [get_property $drv arrival_max_rise]
    set arrival(fall) [get_property $drv arrival_max_fall]
    set worst_slew 0
    set worst_wire 0
    foreach iterm $loads {
      set pin [sta::find_pin [tq_eco_split_pin_name $iterm]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "eco_split: pin [tq_eco_split_pin_name $iterm] not found in timing"
      }
      set slew [tq_eco_split_max $pin slew_max]
      if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
      }
      foreach edge {rise fall} {
        set load_arrival [get_property $pin arrival_max_$edge]
        if {![string is double -strict $load_arrival] || ![string is double -strict $arrival($edge)]} continue
        set wire [expr {$load_arrival - $arrival($edge)}]
        if {$wire > $worst_wire} {
          set worst_wire $wire
        }
      }
    }
    set slow_wire [expr {$worst_wire > $wire_limit && [string is double -strict $slack] && $slack < $slack_limit}]
    if {$worst_slew > $slew_limit || $slow_wire} {
      lappend picked [$net getName]
      puts [format "eco_split: picked %s, %d loads, worst slew %.1f ps, worst wire %.1f ps, setup slack %s ps" \
        [$net getName] [llength $loads] $worst_slew $worst_wire $slack]
    }
  }
  puts "eco_split: [llength $picked] of $looked nets with $min_fanout loads or more picked"
  return $picked
}

# Loads as {iterm x y name}; groups of them, halved along the longer side of their box (ties in the
# order of the pins' names, so that a run repeats)
proc tq_eco_split_groups {points max_loads max_span} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_loads && $width + $height <= $max_span} {
    return [list $points]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index [lsort -dictionary -index 3 $points]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [tq_eco_split_groups [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
    [tq_eco_split_groups [lrange $sorted $half end] $max_loads $max_span]]
}

proc tq_eco_split_free_name {block kind base} {
  set n 0
  while 1 {
    set name "${base}_$n"
    if {$kind eq "inst"} {
      set found [$block findInst $name]
    } else {
      set found [$block findNet $name]
    }
    if {$found eq "NULL"} {
      return $name
    }
    incr n
  }
}

# Split the picked nets
# This runs after the repair, since netlist edits on the routed parasitics ahead of it stop repair_design
# with EST-0104, and after global_route -start_incremental. Each group of nearby loads gets a new buffer
# at its centre, driven from the net's driver. The repair does not time the new buffers. The extraction
# after routing does, and scripts/eco_gate.py judges it. Returns the nets whose pins changed.
proc tq_eco_split_apply {block names} {
  set max_loads [tq_eco_split_env TQ_SPLIT_GROUP_LOADS 32]
  set max_span [expr {round([tq_eco_split_env TQ_SPLIT_GROUP_SPAN_UM 25] * [$block getDbUnitsPerMicron])}]
  set cell [tq_eco_split_env TQ_SPLIT_BUFFER BUFx6f_ASAP7_75t_L]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_split: cell $cell not in the library"
  }
  set top [[$block getTopModule] getName]
  set touched {}
  set added 0
  set kept 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "eco_split: $name no longer exists after the repair, left alone"
      incr kept
      continue
    }
    set pins [tq_eco_split_pins $net 2]
    if {$pins eq ""} {
      puts "eco_split: $name no longer has one driver and its loads in one module, left alone"
      incr kept
      continue
    }
    lassign $pins driver loads
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        error "eco_split: no place for [tq_eco_split_pin_name $iterm]"
      }
      lappend points [list $iterm $x $y [tq_eco_split_pin_name $iterm]]
    }
    set groups [tq_eco_split_groups $points $max_loads $max_span]
    if {[llength $groups] < 2} {
      puts "eco_split: $name forms one group of [llength $loads] loads, left alone"
      incr kept
      continue
    }
    set driver_inst [$driver getInst]
    set module [$driver_inst getModule]
    set prefix ""
    set plain [string map {"\\/" /} [$driver_inst getName]]
    if {[string first / $plain] >= 0} {
      set prefix "[string range $plain 0 [string last / $plain]]"
    }
    lappend touched $net
    foreach group $groups {
      set inst_name [tq_eco_split_free_name $block inst "${prefix}eco_split"]
      set inst [odb::dbInst_create $block $master $inst_name]
      if {$inst eq "NULL"} {
        error "eco_split: could not create $inst_name"
      }
      if {[$module getName] ne $top} {
        $module addInst $inst
      }
      set out [odb::dbNet_create $block [tq_eco_split_free_name $block net "${prefix}eco_split_net"]]
      set sx 0
      set sy 0
      foreach point $group {
        lassign $point iterm x y
        incr sx $x
        incr sy $y
        $iterm disconnect
        $iterm connect $out
      }
      set count [llength $group]
      set x [expr {$sx / $count - [$master getWidth] / 2}]
      set y [expr {$sy / $count - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $out
        }
      }
      lappend touched $out
      incr added
    }
    puts "eco_split: $name cut into [llength $groups] groups of [llength $loads] loads"
  }
  global_connect
  puts "eco_split: $added buffers added on [expr {[llength $names] - $kept}] nets, $kept picked nets left alone"
  return $touched
}
