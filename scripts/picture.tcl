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

# Show cells coloured by module, macros and blockages, without names
gui::show {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible $::nets
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::fit
  save_image -resolution $::resolution $::env(IMAGE)
} false
puts "Picture: $::env(IMAGE)"
