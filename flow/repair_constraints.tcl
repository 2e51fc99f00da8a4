# Repair constraints

# Budget the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# Widen the hold window at the link ports
# The top times these ports against its own registers, whose clock path
# shares only the root with this partition's, so OCV takes more of the hold
# window there than here. The repair keeps the extra margin on the link
# outputs and inputs, and the top then centers each partition's clock in the
# window. With the margin on the outputs alone, the window of a partition
# (the hold slack at its link inputs plus that at its outputs) was about
# 14 ps at FF, and its inputs missed hold by up to 70.7 ps at SS after the
# top had centered it at FF.
# Sign-off reads the constraints as written.
if {$link_hold_margin > 0} {
  set outside [at_mean_arrival clk]
  set_output_delay {*}$outside -min [expr {-$link_hold_margin}] [get_ports -filter "direction == output" dn_*]
  set_input_delay {*}$outside -min [expr {-$link_hold_margin}] [get_ports -filter "direction == input" dn_*]
}

# Repair limits, the scan_en tree included
# Case analysis gives the scan_en tree no slew, so it is lifted while the
# limits are repaired. The functional mode holds scan_en at 0.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}
