# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set keepout [expr {($die_y1 - $die_y0) / 4.0}]

# Track grids of the pin layers (make_tracks of the platform)
set m4_offset 0.012
set m4_pitch 0.048
set m5_offset 0.012
set m5_pitch 0.048

proc bits {name width} {
  set names {}
  for {set index 0} {$index < $width} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Place a row of pins on an edge, from a start point at a fixed pitch
proc place_row {names layer edge edge_position start pitch} {
  set position $start
  foreach name $names {
    if {$edge in {west east}} {
      set location [list $edge_position $position]
    } else {
      set location [list $position $edge_position]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# West edge on M4: residual port, spread above the keep-out
set west [list res_valid res_ready res_first {*}[bits res_header 16] {*}[bits res_data 68]]
set west_low [expr {$die_y0 + $keepout + 5.0}]
set west_high [expr {$die_y1 - 5.0}]
set west_pitch [expr {floor(($west_high - $west_low) / ([llength $west] - 1) / $m4_pitch) * $m4_pitch}]
place_row $west M4 west $die_x0 [on_track $west_low $m4_offset $m4_pitch] $west_pitch
puts "Pins: [llength $west] on the west edge at [format %.3f $west_pitch] um"

# East edge on M4: reconstructed luma, then levels, north to south at a fixed pitch that B0 keeps
# The order runs downward, so the pitch is negative along y.
set east [list rec_valid rec_ready {*}[bits rec_data 68] \
  lvl_valid lvl_ready {*}[bits lvl_kind 2] {*}[bits lvl_data 96] {*}[bits lvl_trailer 16]]
set east_pitch $::env(EAST_PIN_PITCH)
set east_span [expr {([llength $east] - 1) * $east_pitch}]
set east_top [on_track [expr {($die_y0 + $die_y1 + $east_span) / 2.0}] $m4_offset $m4_pitch]
place_row $east M4 east $die_x1 $east_top [expr {-$east_pitch}]
puts "Pins: [llength $east] on the east edge at $east_pitch um"

# South edge on M5: test, clock and reset between the keep-out and SOUTH_PIN_END_UM
# B0 keeps these pins where A0 has them, so the row ends west of the eastern tenth of both outlines.
set south [list {*}[bits scan_in 16] rst_n test_mode scan_en clk {*}[bits scan_out 16]]
set south_low [expr {$die_x0 + $keepout + 5.0}]
set south_high [expr {$die_x0 + $::env(SOUTH_PIN_END_UM)}]
set south_pitch [expr {floor(($south_high - $south_low) / ([llength $south] - 1) / $m5_pitch) * $m5_pitch}]
place_row $south M5 south $die_y0 [on_track $south_low $m5_offset $m5_pitch] $south_pitch
puts "Pins: [llength $south] on the south edge at [format %.3f $south_pitch] um"

# Check that every port has been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 902 "Port [$bterm getName] has no place"
  }
}
