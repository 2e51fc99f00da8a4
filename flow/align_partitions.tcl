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

# Return the worst slack in ps from or to some ports, over both corners
proc port_slack {direction ports check} {
  set worst 1e30
  foreach corner {slow fast} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $check -scenes $corner -group_path_count 1]
    set worst [expr {min($worst, 1e12 * [[lindex $paths 0] slack])}]
  }
  return $worst
}

# Delay each partition's clock until its link window is centered
# No repair reaches the link ports, whose nets run straight from the top's
# ports to the partition pins, so only the partition's clock moves their slack.
# A delay buffer at the clock pin helps input setup and output hold, and costs
# input hold and output setup. Each partition gets buffers while the worse of
# the first two trails the worse of the last two by more than two steps. Input
# hold counts link_input_lead less, because the routed wires move it most. A
# buffer delays the clock about twice as much at the slow corner as at the
# fast one, so the slacks are each taken at their worse corner.
for {set round 1} {$round <= 8} {incr round} {
  set moved 0
  dict for {name ports} $partitions {
    set inputs [dict get $ports inputs]
    set outputs [dict get $ports outputs]
    set input_setup [port_slack from $inputs max]
    set input_hold [port_slack from $inputs min]
    set output_setup [port_slack to $outputs max]
    set output_hold [port_slack to $outputs min]
    puts [format "== %s round %d: link inputs %.1f ps setup, %.1f ps hold; outputs %.1f ps setup, %.1f ps hold" \
      $name $round $input_setup $input_hold $output_setup $output_hold]
    set helped [expr {min($input_setup, $output_hold)}]
    set spent [expr {min($input_hold - $link_input_lead, $output_setup)}]
    if {$helped < $spent - 2 * $clock_delay_step} {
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
