# Layout picture of a placed design

read_db $::env(SOURCE_ODB)

# Save at about 1,200 pixels across
set die [[ord::get_db_block] getDieArea]
set ::resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}]

# Show cells, macros, pins and blockages, without the power grid and routing
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution $::resolution $::env(IMAGE)
} false
puts "Picture: $::env(IMAGE)"
