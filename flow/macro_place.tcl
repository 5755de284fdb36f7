# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Index of a macro: the last number in its name up to the wrapper instance, as in u_ccp_ram2 or g_macro[2].u_tile_ram
proc macro_index {name base} {
  set plain [string map {\\ ""} $name]
  if {![regexp "^(.*${base}\\d*)" $plain -> head]} {
    return ""
  }
  if {![regexp {(\d+)\D*$} $head -> index]} {
    return ""
  }
  return $index
}

# Find the four instances of a master under a wrapper instance name, in order of their index
proc find_macros {master_name base} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set index [macro_index [$inst getName] $base]
    if {$index eq ""} continue
    lappend found [list $index $inst]
  }
  set indices [lsort -integer [lmap entry $found {lindex $entry 0}]]
  if {$indices ne {0 1 2 3}} {
    utl::error FLW 903 "Expected $base 0 to 3 of $master_name, found [llength $found] with indices $indices"
  }
  set insts {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

# Snap a y position to the M4 track pitch, where place_macro puts the macros' pins, keeping it inside the core
proc snap_up {value} {
  return [expr {ceil($value / 0.048 - 1e-6) * 0.048}]
}
proc snap_down {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

proc size_um {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Gap between macro rows, one M4 pitch
# The lowest pin of a 64x256 macro, rd_out[0], lies 0.048 um above its lower edge. With the rows abutted
# it lay 0.048 um from the M4 obstruction of the macro below, where a wide shape needs 0.072 um, and the
# router left that spacing open at all four upper macros (drt-a0-14b). One pitch keeps the pins on the
# M4 tracks and puts rd_out[0] 0.096 um from the macro below.
set row_gap 0.048

# Place a 2x2 stack of macros with its lower-left corner at x, y
# Macros 0 and 1 form the west column (pins west), macros 2 and 3 the mirrored east column (pins east).
proc place_stack {insts x y gap} {
  lassign [size_um [lindex $insts 0]] width height
  set upper_y [expr {$y + $height + $gap}]
  set places [list \
    [list $x $upper_y R0] \
    [list $x $y R0] \
    [list [expr {$x + $width}] $upper_y MY] \
    [list [expr {$x + $width}] $y MY]]
  foreach inst $insts place $places {
    lassign $place left bottom orient
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
  }
}

# Place macros in one column from y upward, pins west
proc place_column {insts x y gap} {
  lassign [size_um [lindex $insts 0]] width height
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set y [expr {$y + $height + $gap}]
  }
}

set inset $::env(STACK_INSET_UM)
set ccp [find_macros fakeram7_64x256 u_ccp_ram]
set tiles [find_macros fakeram7_64x256 u_tile_ram]
set banks [find_macros fakeregfile_128x64 u_tp_rf]
lassign [size_um [lindex $ccp 0]] ram_width ram_height

# CCP stack against the north edge, set back from the west edge
set ccp_x [expr {$core_x0 + $inset}]
place_stack $ccp $ccp_x [snap_down [expr {$core_y1 - 2 * $ram_height - $row_gap}]] $row_gap

# Tile RAMs in one column from the south edge, set back from the east edge
# Every unit that writes or reads the tiles lies west of them. As a 2x2 stack, the east column's 512
# read-data and 512 write-data nets crossed the stack, where M6 is the only horizontal layer left, and
# global routing kept 40 gcells over after 30 extra iterations (grt-repair-a0-15).
set tiles_x [expr {$core_x1 - $inset - $ram_width}]
place_column $tiles $tiles_x [snap_up $core_y0] $row_gap

# Transpose banks in a row, centred between the stacks and on the core's height
# The spacing shrinks where the gap between the stacks cannot hold the banks, the nominal spacing and
# a channel of the same size on each side.
lassign [size_um [lindex $banks 0]] bank_width bank_height
set gap_x0 [expr {$ccp_x + 2 * $ram_width}]
set gap_x1 $tiles_x
set spacing $::env(TRANSPOSE_SPACING_UM)
set room [expr {($gap_x1 - $gap_x0 - 4 * $bank_width) / 5.0}]
if {$room < $spacing} {
  utl::warn FLW 904 "Transpose banks: [format %.2f $room] um between banks, less than $spacing um"
  set spacing $room
}
set row_width [expr {4 * $bank_width + 3 * $spacing}]
set bank_x [expr {($gap_x0 + $gap_x1 - $row_width) / 2.0}]
set bank_y [snap_down [expr {($core_y0 + $core_y1 - $bank_height) / 2.0}]]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation $::env(TRANSPOSE_ORIENT)
  set bank_x [expr {$bank_x + $bank_width + $spacing}]
}

# Report the result
foreach inst [concat $ccp $banks $tiles] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
