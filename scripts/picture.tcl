# Layout picture

read_db $::env(SOURCE_ODB)

# Save at about 600 pixels across
set die [[ord::get_db_block] getDieArea]
set ::resolution [expr {[ord::dbu_to_microns [$die dx]] / 600.0}]

# Pick the layers to show
# A placed design shows its M1 rails only, a routed one its signal layers and wiring as well.
set ::layers {M1}
set ::nets false
if {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)} {
  set ::layers {M1 M2 M3 M4 M5 M6 M7}
  set ::nets true
}

# A routed database without its wires drawn still shows the units, macros and pins
set ::routed false
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set ::routed true
    break
  }
}

# A heat map, such as "Placement Density", is drawn only where PICTURE_HEATMAP names it
set ::heatmap ""
if {[info exists ::env(PICTURE_HEATMAP)]} {
  set ::heatmap $::env(PICTURE_HEATMAP)
}

# Find the span of the pins on each side of the die, in microns
proc tq_pin_rows {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$die xMin] + 1000} {
          set side west
          set value $y
        } elseif {$x >= [$die xMax] - 1000} {
          set side east
          set value $y
        } elseif {$y <= [$die yMin] + 1000} {
          set side south
          set value $x
        } else {
          set side north
          set value $x
        }
        if {![dict exists $spans $side]} {
          dict set spans $side [list $value $value]
        }
        lassign [dict get $spans $side] low high
        dict set spans $side [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
      }
    }
  }
  set inset [expr {4 * [$block getDbUnitsPerMicron]}]
  set rows {}
  dict for {side span} $spans {
    lassign $span low high
    switch $side {
      west {set line [list [$die xMin] $low [$die xMin] $high]; lset line 0 [expr {[$die xMin] + $inset}]; lset line 2 [lindex $line 0]}
      east {set line [list [expr {[$die xMax] - $inset}] $low [expr {[$die xMax] - $inset}] $high]}
      south {set line [list $low [expr {[$die yMin] + $inset}] $high [expr {[$die yMin] + $inset}]]}
      north {set line [list $low [expr {[$die yMax] - $inset}] $high [expr {[$die yMax] - $inset}]]}
    }
    lappend rows $side
    foreach value $line {
      lappend rows [ord::dbu_to_microns $value]
    }
  }
  return $rows
}

# Show cells coloured by module, macros and blockages, without names
gui::show {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible $::nets
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  # Over a routed design the miscellaneous shapes draw the whole core white
  if {$::nets || $::routed} {
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Misc/Module view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
  }
  # Fill cells hide the placement
  gui::set_display_controls "Instances/Physical/*" visible false
  if {$::heatmap ne ""} {
    gui::set_display_controls "Heat Maps/$::heatmap" visible true
  }
  # Mark each side's pin row with a ruler, since single pins are too small to see
  foreach {side x0 y0 x1 y1} [tq_pin_rows] {
    gui::add_ruler $x0 $y0 $x1 $y1 "$side pins"
  }
  gui::fit
  save_image -resolution $::resolution $::env(IMAGE)
} false
puts "Picture: $::env(IMAGE)"
