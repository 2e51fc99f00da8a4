# Repair constraints

# Budget the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Repair limits, the scan_en tree included
# Case analysis gives the scan_en tree no slew, so it is lifted while the
# limits are repaired. The functional mode holds scan_en at 0.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
