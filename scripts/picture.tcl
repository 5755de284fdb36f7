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

# A heat map, such as "Placement Density", is drawn only where PICTURE_HEATMAP names it
set ::heatmap ""
if {[info exists ::env(PICTURE_HEATMAP)]} {
  set ::heatmap $::env(PICTURE_HEATMAP)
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
  if {$::nets} {
    gui::set_display_controls "Misc/*" visible false
  }
  if {$::heatmap ne ""} {
    gui::set_display_controls "Heat Maps/$::heatmap" visible true
  }
  gui::fit
  save_image -resolution $::resolution $::env(IMAGE)
} false
puts "Picture: $::env(IMAGE)"
