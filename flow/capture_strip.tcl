# Tile read capture strips
#
# Each capture register takes its D straight from a tile RAM's read data and is clocked by a gate of its
# own stack column. Left free, the placer spread one column's registers over both sides of the stack, so
# the gated tree crossed the stack and clocked them 400 ps after the RAMs (run cts-a0-12). After global
# placement each group, its gate included, is moved into a strip beside the stack, sized for
# CAPTURE_REGION_DENSITY, and detailed placement legalizes it there. No later stage runs global
# placement, so the registers stay within a few sites of the strip. An exclusive region would hold them
# exactly, but global placement counted the keep-out against each region's free area and diverged
# (GPL-0302, GPL-0307), and detailed placement crashed in its padding check on grouped cells (place-a0-13).
#
# The strips go on the side of the tile RAMs that faces the middle of the core, where the capture mux
# and the trellis are. The RAMs stand in one column with their pins on that side, so no capture net
# crosses a macro. With a 2x2 stack, the far column's 512 mux inputs (-467 ps at global route, grt-a0-14)
# or its 512 read-data nets (40 gcells over, grt-repair-a0-15) had to cross the stack.
set block [ord::get_db_block]
set capture_density [expr {[info exists ::env(CAPTURE_REGION_DENSITY)] ? $::env(CAPTURE_REGION_DENSITY) : 0.4}]
set rows_halo $::env(CAPTURE_STRIP_GAP_UM)
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find each gate whose registers all take their D from a tile RAM's read data
set capture_groups {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} continue
  set flops {}
  set sources {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    set flop [$iterm getInst]
    set data [[$flop findITerm D] getNet]
    set source ""
    if {$data ne "NULL"} {
      foreach driver [$data getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]
            && [string match *u_tile_ram* [[$driver getInst] getName]]} {
          set source [$driver getInst]
          set pin_y [lindex [$driver getAvgXY] 2]
        }
      }
    }
    if {$source eq ""} {
      set flops {}
      break
    }
    lappend flops [list $flop $pin_y]
    lappend sources $source
  }
  if {![llength $flops]} continue
  lappend capture_groups [list $gate $flops [lsort -unique $sources]]
}
if {[llength $capture_groups] != 2} {
  utl::error FLW 905 "Expected two tile capture gates, found [llength $capture_groups]"
}

# Find the stack and the side that faces the middle of the core, where the registers' outputs are read
# The first level of the capture mux follows its registers in global placement, so the loads of the
# registers themselves do not show which side the data goes to.
set stack_macros [lsort -unique [concat {*}[lmap group $capture_groups {lindex $group 2}]]]
set stack_x0 [tcl::mathfunc::min {*}[lmap macro $stack_macros {[$macro getBBox] xMin}]]
set stack_x1 [tcl::mathfunc::max {*}[lmap macro $stack_macros {[$macro getBBox] xMax}]]
set core [$block getCoreArea]
set side [expr {$stack_x0 + $stack_x1 > [$core xMin] + [$core xMax] ? "west" : "east"}]
set ordered {}
foreach group $capture_groups {
  lassign $group gate flops macros

  # Put the group whose pins face that side next to the stack
  set facing [expr {([[lindex $macros 0] getOrient] eq "R0") == ($side eq "west")}]
  lappend ordered [list [expr {!$facing}] $group]
}
set ordered [lsort -index 0 -integer $ordered]
set halo [ord::microns_to_dbu $rows_halo]
set strips {}

foreach entry $ordered {
  lassign $entry outer group
  lassign $group gate flops macros

  # Find the height of the column
  set orients [lsort -unique [lmap macro $macros {$macro getOrient}]]
  if {[llength $orients] != 1} {
    utl::error FLW 906 "Capture gate [$gate getName] clocks registers of both stack columns"
  }
  set y0 [tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] yMin}]]
  set y1 [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] yMax}]]
  set area 0
  foreach inst [concat [list $gate] [lmap entry $flops {lindex $entry 0}]] {
    set master [$inst getMaster]
    incr area [expr {([$master getWidth] + 2 * $site_width) * [$master getHeight]}]
  }
  set width [expr {int(ceil($area / $capture_density / ($y1 - $y0) / $site_width)) * $site_width}]
  # Stand against the stack, or against the strips already placed beside the same rows
  if {$side eq "west"} {
    set x1 [expr {$stack_x0 - $halo}]
    foreach strip $strips {
      lassign $strip other_x0 other_x1 other_y0 other_y1
      if {$other_y0 < $y1 && $y0 < $other_y1} {
        set x1 [expr {min($x1, $other_x0)}]
      }
    }
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [expr {$stack_x1 + $halo}]
    foreach strip $strips {
      lassign $strip other_x0 other_x1 other_y0 other_y1
      if {$other_y0 < $y1 && $y0 < $other_y1} {
        set x0 [expr {max($x0, $other_x1)}]
      }
    }
    set x1 [expr {$x0 + $width}]
  }
  lappend strips [list $x0 $x1 $y0 $y1]


  # Move each register level with the RAM pin that drives it, in columns across the strip
  set pitch [expr {[[[lindex $flops 0 0] getMaster] getWidth] + 2 * $site_width}]
  set columns [expr {max(1, ($x1 - $x0) / $pitch)}]
  set index 0
  set sum_y 0
  foreach entry [lsort -integer -index 1 $flops] {
    lassign $entry flop pin_y
    set y [expr {max($y0, min($y1 - [[$flop getMaster] getHeight], int($pin_y)))}]
    $flop setLocation [expr {$x0 + ($index % $columns) * $pitch + $site_width}] $y
    incr sum_y $y
    incr index
  }

  # Put the gate in the middle of its registers
  $gate setLocation [expr {($x0 + $x1) / 2}] [expr {$sum_y / [llength $flops]}]
  puts [format "Capture strip of %s: %d registers, %s of the stack, in %.2f x %.2f um at (%.2f, %.2f)" \
    [$gate getName] [llength $flops] $side [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}
