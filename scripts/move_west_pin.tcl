# Moved west pin for the pin comparison's self-test

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Find the first residual data pin
set name {res_data[0]}
set bterm [$block findBTerm $name]
if {$bterm eq "NULL" || $bterm eq ""} {
  utl::error FLW 908 "No port $name to move"
}

# Move it north by one M4 track, which the comparison must see although it stays on the grid
set box [$bterm getBBox]
set x [ord::dbu_to_microns [$box xMin]]
set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] + 0.048}]
place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary

set moved [$bterm getBBox]
puts "Moved $name from y = [ord::dbu_to_microns [$box yMin]] to [ord::dbu_to_microns [$moved yMin]] um,\
  x = [ord::dbu_to_microns [$moved xMin]] to [ord::dbu_to_microns [$moved xMax]] um"
write_db $::env(TARGET_ODB)
