# Global route

set output_dir [file dirname $::env(STAGE_OUTPUT)]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Keep M5 off the macro pins
# An M5 track runs over the pin column of a macro placed with its pins to the
# west, and the router then stacks vias on pins only 48 nm apart, which it
# cannot clear. M5 is blocked over the pins, one track to each side and a
# micron beyond the end pins, so that every pin is reached on M4.
set block [ord::get_db_block]
set reach [[[[ord::get_db] getTech] findLayer M5] getPitch]
set overhang [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pins [odb::Rect]
  $pins mergeInit
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      $pins merge [$iterm getBBox]
    }
  }
  set region [list [expr {[$pins xMin] - $reach}] [expr {[$pins yMin] - $overhang}] \
    [expr {[$pins xMax] + $reach}] [expr {[$pins yMax] + $overhang}]]
  create_obstruction -layer M5 -region [lmap value $region {ord::dbu_to_microns $value}]
}

# Time against the built tree
source flow/repair_constraints.tcl

# Route on the gcell grid
global_route -verbose -congestion_report_file $output_dir/8_groute_congestion.rpt

# Align the partitions again on the routes
# Routing slows the top's long clock trunks more than the partitions' short
# ones, so each partition's chain is set again from the routed arrivals.
estimate_parasitics -global_routing
global_route -start_incremental
if {[llength $hard_blocks]} {
  source flow/align_partitions.tcl
  report_partition_clocks routes
  set_partition_chains
  estimate_parasitics -global_routing
  report_partition_clocks aligned
}

# Repair on the routes
repair_limits
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental
check_placement

# Check antennas
# The PDK's LEF has no antenna rules and its library no diode cell, so the
# check finds nothing and there is nothing to repair with. A count here means
# that the rules changed, and the stage stops.
check_antennas
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# Report timing on the routes
estimate_parasitics -global_routing
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
