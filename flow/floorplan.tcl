# Keep-out and scan swap

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Size the keep-out: a square at the south-west corner, a quarter of the die height on a side
set side [expr {[$die dy] / 4}]
set keepout_x0 [$die xMin]
set keepout_y0 [$die yMin]
set keepout_x1 [expr {$keepout_x0 + $side}]
set keepout_y1 [expr {$keepout_y0 + $side}]
puts "Keep-out: [ord::dbu_to_microns $side] um square at the south-west corner"

# Block placement in it
set blockage [odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Block routing on M1 to M7
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Shorten the rows that enter it, so that no tap, rail or cell is placed there
# The row that stands on its top edge is shortened too. Its lower rail runs along that edge, and the
# routing blockage removes the part above the keep-out, which left its cells there without VSS.
set site_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $keepout_y1 || [$box xMin] >= $keepout_x1} continue
  lappend site_rows $row
}
foreach row $site_rows {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set skip [expr {($keepout_x1 - [$box xMin] + $site_width - 1) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set count [expr {[$row getSiteCount] - $skip}]
  set origin_x [expr {[$box xMin] + $skip * $site_width}]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $count $site_width
}
puts "Keep-out: [llength $site_rows] rows shortened"

# Swap in the scan flops, unless the netlist already has them
if {[env_var_equals FROZEN_NETLIST 1]} {
  puts "Scan swap: skipped, the netlist is frozen with its scan flops"
} else {
  source $::env(PROJECT_DIR)/flow/scan_swap.tcl
}
