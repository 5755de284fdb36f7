# Misplaced south pin for the floorplan check's self-test

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Find the last scan output
set name {scan_out[15]}
set bterm [$block findBTerm $name]
if {$bterm eq "NULL" || $bterm eq ""} {
  utl::error FLW 907 "No port $name to move"
}

# Move it to 344 um on the south edge, inside the eastern tenth of B0
place_pin -pin_name $name -layer M5 -location {344 0} -force_to_die_boundary
set box [$bterm getBBox]
puts "Moved $name to x = [ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [$box xMax]] um,\
  y = [ord::dbu_to_microns [$box yMin]] um"
write_db $::env(TARGET_ODB)
