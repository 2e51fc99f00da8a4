# Routed repair

set output_dir [file dirname $::env(STAGE_OUTPUT)]
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer

# Time against the built tree
source flow/repair_constraints.tcl

# Switch between the functional and shift modes
# The shift mode holds scan_en high and times the scan data ports, which the
# top's functional constraints cut. Reading the shift constraints over the
# functional ones would add a second delay at every port, so only the case
# and the cuts change. Hold does not depend on the period.
set constraints [open $::env(LEVEL_SDC)]
set scan_cuts [regexp {set_false_path -from \[get_ports scan_in\]} [read $constraints]]
close $constraints
proc shift_mode {} {
  global scan_cuts
  set_case_analysis 1 [get_ports scan_en]
  if {$scan_cuts} {
    unset_path_exceptions -from [get_ports scan_in]
    unset_path_exceptions -to [get_ports scan_out]
  }
}
proc func_mode {} {
  global scan_cuts
  set_case_analysis 0 [get_ports scan_en]
  if {$scan_cuts} {
    set_false_path -from [get_ports scan_in]
    set_false_path -to [get_ports scan_out]
  }
}

# Count what is left on the extracted wires
proc report_left {} {
  global platform hold_margin output_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output_dir/10_eco.spef
  read_spef $output_dir/10_eco.spef
  set left [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
  shift_mode
  dict set left shift_hold [sta::worst_slack -min]
  unset_case_analysis [get_ports scan_en]
  dict set left slew [sta::max_slew_violation_count]
  dict set left capacitance [sta::max_capacitance_violation_count]
  func_mode
  puts [format "== setup %.1f ps, hold %.1f ps, shift hold %.1f ps against a margin of %.1f, %d slew and %d capacitance violations" \
    [dict get $left setup] [dict get $left hold] [dict get $left shift_hold] $hold_margin \
    [dict get $left slew] [dict get $left capacitance]]
  return $left
}
set left [report_left]

# Check the partitions' clocks against the plan
set offset_missed 0
if {[llength $hard_blocks]} {
  source flow/align_partitions.tcl
  set offset_missed [expr {[report_partition_clocks extracted] > $clock_offset_limit}]
}

# Repair the misses and route the changes
# One round serves: on the top's routed database a second round resized 7
# cells and gained nothing.
set missed [expr {[dict get $left setup] < 0 || [dict get $left hold] < $hold_margin
  || [dict get $left shift_hold] < $hold_margin || [dict get $left slew] > 0
  || [dict get $left capacitance] > 0 || $offset_missed}]
if {$missed} {
  remove_fillers
  global_route -start_incremental

  # Set the partitions' chains on the extracted wires
  if {[llength $hard_blocks]} {
    set_partition_chains up
  }
  repair_limits
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

  # Repair hold in the shift mode
  shift_mode
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  func_mode
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $output_dir/10_eco_drc.rpt -verbose 1
  filler_placement $filler_masters
  check_placement
  set left [report_left]
} else {
  puts "== nothing to repair"
}

# Trim the partitions' chains on the routed wires
# A threshold swap keeps each buffer's footprint and pins, so nothing is routed again.
if {[llength $hard_blocks]} {
  report_partition_clocks routed
  trim_partition_chains
  set left [report_left]
  report_partition_clocks trimmed
}

# Count the router's violations
count_router_violations $output_dir/10_eco_check.rpt
