# Flipped macro for the floorplan check's self-test

read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# Turn the first east-column CCP macro back to R0, so its pins face the wrong way
set flipped ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![string match "*u_ccp_ram*" [$inst getName]] || [$inst getOrient] ne "MY"} continue
  set flipped $inst
  break
}
if {$flipped eq ""} {
  utl::error FLW 906 "No mirrored CCP macro to flip"
}
set box [$flipped getBBox]
set x [$box xMin]
set y [$box yMin]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setLocation $x $y
$flipped setPlacementStatus FIRM
puts "Flipped [$flipped getName] to R0"
write_db $::env(TARGET_ODB)
