# Partition clock alignment

set block [ord::get_db_block]

# Find each partition's link ports
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    dict set partitions [$inst getName] {inputs {} outputs {}}
  }
}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {![string match dn_* [$term getName]] || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $partitions $name]} {
      set side [expr {[$term getIoType] eq "INPUT" ? "inputs" : "outputs"}]
      dict with partitions $name {
        lappend $side [$term getName]
      }
    }
  }
}

# Return the worst hold slack in ps from or to some ports, over both corners
proc port_hold {direction ports} {
  set worst 1e30
  foreach corner {slow fast} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay min -scenes $corner -group_path_count 1]
    set worst [expr {min($worst, 1e12 * [[lindex $paths 0] slack])}]
  }
  return $worst
}

# Delay each partition's clock until its link hold window is even
# Each partition gets delay buffers at its clock pin until the hold slack at
# its link inputs leads that at its outputs by link_input_lead, each side at
# its worse corner. The repairs can pad the outputs, but not the inputs, which
# run straight from the top's ports into the partition. A buffer delays the
# clock about twice as much at the slow corner as at the fast one, so a window
# centered at the fast corner alone left the inputs of u_port3 and u_port4
# 34 ps short of hold at the slow one.
for {set round 1} {$round <= 8} {incr round} {
  set moved 0
  dict for {name ports} $partitions {
    set input_slack [port_hold from [dict get $ports inputs]]
    set output_slack [port_hold to [dict get $ports outputs]]
    puts [format "== %s round %d: link hold %.1f ps at the inputs, %.1f ps at the outputs" \
      $name $round $input_slack $output_slack]
    if {$input_slack - $output_slack > 2 * $clock_delay_step + $link_input_lead} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $name/clk] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics $estimate
}
