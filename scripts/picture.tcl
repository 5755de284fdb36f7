# Layout picture of a placed design

read_db $::env(SOURCE_ODB)

# Save at about 600 pixels across
set die [[ord::get_db_block] getDieArea]
set ::resolution [expr {[ord::dbu_to_microns [$die dx]] / 600.0}]

# Show cells coloured by module, macros, blockages and the M1 rails, without names or signal routing
gui::show {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::fit
  save_image -resolution $::resolution $::env(IMAGE)
} false
puts "Picture: $::env(IMAGE)"
