# Global-route layer adjustments, ahead of global routing only

# The platform reserves a quarter of every layer from M2 to M7 at the floorplan. Run drt-a0-8 left two
# thirds of its 96,048 violations on M2 (30,102 end-of-line keep-outs, 10,152 shorts), which global
# routing had filled to 51% of its capacity, while M5 to M7 carried 12%, 19% and 2%. Reserving more of
# M2 and M3 for pin access, and less above, moves the demand upward before the detailed router sees it.
# The placer does not read these values, since they are set in this hook and not at the floorplan.
# GRT_LAYER_ADJUST holds layer and value pairs; an empty value keeps the platform's adjustment.
if {[info exists ::env(GRT_LAYER_ADJUST)] && [string trim $::env(GRT_LAYER_ADJUST)] ne ""} {
  set pairs $::env(GRT_LAYER_ADJUST)
  if {[llength $pairs] % 2} {
    error "grt_layers: GRT_LAYER_ADJUST needs layer and value pairs: $pairs"
  }
  foreach {layer value} $pairs {
    puts "grt_layers: $layer adjustment $value"
    set_global_routing_layer_adjustment $layer $value
  }
}

# Take the clock tree's non-default rules off
# With double spacing on the tree's root nets, the router of run cts-a0-11's repair stage still had
# overflow after 29 extra iterations, then dropped the rule of clknet_0_u_tiles/capture_clk1 itself
# (GRT-0273) and started its iterations again. Routed at default spacing from the start, those nets
# leave the tracks to the rest.
set ndr_count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_count
  }
}
puts "grt_layers: non-default rule taken off $ndr_count nets"
