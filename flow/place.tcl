# Placement with repair

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Refine with the scan nets
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Buffer ports, repair limits
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize and repair setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

# Report timing and cells
estimate_parasitics -placement
report_stage_timing
report_cell_usage

# Report the SLVT share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master]} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
puts [format "== %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
