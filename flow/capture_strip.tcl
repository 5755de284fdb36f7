# Tile read capture strips
#
# Each capture register takes its D straight from a tile RAM's read data and is clocked by a gate of its
# own stack column. Left free, the placer spread one column's registers over both sides of the stack, so
# the gated tree crossed the stack and clocked them 400 ps after the RAMs (run cts-a0-12). After global
# placement each group, its gate included, is moved into a strip along the pin edge of its column, sized
# for CAPTURE_REGION_DENSITY, and detailed placement legalizes it there. No later stage runs global
# placement, so the registers stay within a few sites of the strip. An exclusive region would hold them
# exactly, but global placement counted the keep-out against each region's free area and diverged
# (GPL-0302, GPL-0307), and detailed placement crashed in its padding check on grouped cells (place-a0-13).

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

foreach group $capture_groups {
  lassign $group gate flops macros

  # Find the pin edge and the height of the column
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
  set halo [ord::microns_to_dbu $rows_halo]
  if {$orients eq "R0"} {
    set x1 [expr {[tcl::mathfunc::min {*}[lmap macro $macros {[$macro getBBox] xMin}]] - $halo}]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [expr {[tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]] + $halo}]
    set x1 [expr {$x0 + $width}]
  }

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
  puts [format "Capture strip of %s: %d registers in %.2f x %.2f um at (%.2f, %.2f)" [$gate getName] \
    [llength $flops] [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]]
}
