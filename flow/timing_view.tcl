# Partition timing view

# Time the routed partition with its tree
# The view then carries the tree's insertion delay, which the top's tree is
# balanced against.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
set parasitics [file rootname $::env(VIEW_FILE)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
file delete $parasitics

# Write this corner's view
write_timing_model -scene $corners -library_name ${design}_$corners -cell_name $design $::env(VIEW_FILE)

# Write this corner's mean register arrival, which the top aligns to
# The top's delay chain drives the clock pin with a slower edge than the
# ideal one of the view, which delays the partition's first stage, so the
# arrival is read at the slew of the clock plan. Only a partition has a
# clock pin slew in its settings, since nothing aligns to the top's view.
if {[info exists clock_pin_slew]} {
  set_input_transition $clock_pin_slew [get_ports clk]
  set arrival [open [file rootname $::env(VIEW_FILE)].clock w]
  puts $arrival [format %.1f [mean_clock_arrival clk $corners]]
  close $arrival
}
