# Final outputs

set block [ord::get_db_block]
set final [file rootname $::env(VIEW_FILE)]

# Drop the M5 blockages over the macro pins
# They only steered the router, and the checker counts the macro straps
# beside them as spacing faults.
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M5"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macro_masters && [[[$inst getBBox] getBox] intersects [$box getBox]]} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
      break
    }
  }
}
puts "== $dropped routing blockages dropped"

# Count the router's violations
drt::check_drc -output_file [file dirname $final]/final_check.rpt
set report [open [file dirname $final]/final_check.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "== $violations router violations"

# Write the layout and the netlist
# The netlist leaves out fillers and taps, which have no signal pins.
global_connect
write_db $final.odb
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach pattern [concat $filler_masters $tap_master] {
      if {[string match $pattern $name]} {
        lappend physical $name
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $final.v
puts "== wrote $final.odb, .def and .v"

# Extract the routed wires
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef

# Report timing on the extracted wires
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# Report the scan_en tree without its case analysis
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]

# Report the cells
report_design_area
report_cell_usage
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && $master ni $physical} {
    incr cells
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
puts [format "== %d of %d cells are SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Write the figures that the route check reads
# Each line is named by check, mode and corner, as sign-off names its slack items.
set results [open [file dirname $final]/final_results.txt w]
puts $results "router_violations $violations"
proc write_slack {results mode} {
  foreach scene [get_scenes] {
    set corner [dict get {slow SS typical TT fast FF} [get_name $scene]]
    foreach {check side} {setup max hold min} {
      set wns [sta::format_time [sta::worst_slack_scene $scene $side] 3]
      set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 3]
      puts $results "${check}_${mode}_${corner}_wns_ps $wns"
      puts $results "${check}_${mode}_${corner}_tns_ps $tns"
      puts "== $mode $check at $corner: WNS $wns ps, TNS $tns ps"
    }
  }
}
write_slack $results func

# Time the shift mode on the same wires
# set_mode drops every functional constraint, so this step comes last.
set_mode shift
read_sdc constraints/$design.shift.sdc
set_propagated_clock [all_clocks]
report_stage_timing
write_slack $results shift
close $results
