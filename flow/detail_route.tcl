# Detailed route

set output_dir [file dirname $::env(STAGE_OUTPUT)]
lassign [split $signal_layers -] bottom_layer top_layer

# Route on the tracks
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $output_dir/9_route_drc.rpt -verbose 1

# Lift the partial blockages of the hold strips
# Fillers leave such strips empty, which cuts the wells of the rows between
# them off their taps.
set block [ord::get_db_block]
set lifted 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
}
puts "== $lifted partial blockages lifted"

# Fill the rows
# Fillers alone, because decap cells placed after routing can break spacing
# to the wires on M1.
filler_placement $filler_masters
check_placement

# Count the router's violations after fill
count_router_violations $output_dir/9_route_check.rpt
