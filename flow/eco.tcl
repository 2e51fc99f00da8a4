# Routed repair

set output_dir [file dirname $::env(STAGE_OUTPUT)]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time against the built tree
source flow/repair_constraints.tcl

# Modes and the count of what is left
source flow/eco_modes.tcl
set left [report_left]

# Check the partitions' clocks against the plan
set offset_missed 0
if {[llength $hard_blocks]} {
  source flow/align_partitions.tcl
  set offset_missed [expr {[report_partition_clocks extracted] > 1.0}]
}

# Repair the misses and route the changes, the partitions' chains set again
# on the extracted wires first
if {[timing_missed $left] || $offset_missed} {
  set left [repair_and_route $output_dir/10_eco_drc.rpt {
    if {[llength $hard_blocks]} {
      set_partition_chains up
    }
  }]
} else {
  puts "== nothing to repair"
}
if {[llength $hard_blocks]} {
  report_partition_clocks routed
}

# Count the router's violations
count_router_violations $output_dir/10_eco_check.rpt
