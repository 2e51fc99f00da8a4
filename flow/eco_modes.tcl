# Routed repair: modes, the count of what is left, and the repair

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
  global platform hold_margin
  set parasitics $::env(STAGE_OUTPUT).spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $parasitics
  read_spef $parasitics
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

# Check what is left against the margins
proc timing_missed {left} {
  global hold_margin
  expr {[dict get $left setup] < 0 || [dict get $left hold] < $hold_margin
    || [dict get $left shift_hold] < $hold_margin || [dict get $left slew] > 0
    || [dict get $left capacitance] > 0}
}

# Repair setup and hold in both modes on the extracted wires and route the
# changes. A script given as edits runs first, inside the incremental global
# route, so that the nets it changes are routed again too. One round serves:
# on the top's routed database a second round resized 7 cells and gained
# nothing.
proc repair_and_route {drc_report {edits {}}} {
  global eco_setup_margin hold_margin hold_buffer_percent signal_layers filler_masters
  lassign [split $signal_layers -] bottom_layer top_layer
  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits
  repair_limits
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  shift_mode
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  func_mode
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $drc_report -verbose 1
  filler_placement $filler_masters
  check_placement
  return [report_left]
}

# Write the register that the budgets of each mode count from
# The top's constraints take the register nearest the mean arrival of the
# top's own registers, which sign-off's run of the top resolves the same way,
# since a partition's timing view holds no register. A flat session of both
# levels would take it from every register of both levels, so it reads the
# register from this file.
proc write_reference {file} {
  set out [open $file w]
  foreach {mode enable} {func 0 shift 1} {
    set_case_analysis $enable [get_ports scan_en]
    set words [at_mean_arrival clk]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "no reference register for the $mode mode"
    }
    puts $out "$mode [get_full_name [lindex $words $index+1]]"
  }
  set_case_analysis 0 [get_ports scan_en]
  close $out
}
