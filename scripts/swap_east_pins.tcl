# Swapped east pins for the pin comparison's self-test

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Find two neighbouring reconstructed data pins
set names {{rec_data[0]} {rec_data[1]}}
set centres {}
foreach name $names {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    utl::error FLW 909 "No port $name to swap"
  }
  set box [$bterm getBBox]
  lappend centres [list [ord::dbu_to_microns [$box xMax]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Give each pin the place of the other
foreach name $names location [lreverse $centres] {
  place_pin -pin_name $name -layer M4 -location $location -force_to_die_boundary
}

foreach name $names {
  set box [[$block findBTerm $name] getBBox]
  puts "Placed $name at x = [ord::dbu_to_microns [$box xMin]] to [ord::dbu_to_microns [$box xMax]] um,\
    y = [ord::dbu_to_microns [$box yMin]] um"
}
write_db $::env(TARGET_ODB)
