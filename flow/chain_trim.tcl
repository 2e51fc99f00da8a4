# Trim the partitions' clock delay chains on the routed wires

# The routed ECO puts each chain as the flat search planned it, but the
# routed wires of its new or moved buffers shift the partitions' registers by
# a few ps. A second flat search on the routed top tries only the buffers'
# thresholds, and a threshold swap keeps each buffer's footprint and pins, so
# nothing is routed again unless the swaps leave a timing miss to repair.
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/repair_constraints.tcl
source flow/eco_modes.tcl
source flow/align_partitions.tcl

set plan [open $::env(CHAIN_PLAN)]
set trimmed 0
foreach line [split [read $plan] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name masters
  set masters [split $masters +]
  if {[llength [chain_of $name]] != [llength $masters]} {
    error "chain trim: $name has [llength [chain_of $name]] delay buffers, and the plan gives [llength $masters]"
  }
  set chain [lmap buffer [chain_of $name] {$block findInst $buffer}]
  foreach buffer $chain master $masters {
    set old [[$buffer getMaster] getName]
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $old -> old_size
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} $master -> new_size
    if {$old_size ne $new_size} {
      error "chain trim: [$buffer getName] is $old, and the plan gives $master"
    }
    if {$old ne $master} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      incr trimmed
    }
  }
  puts "== $name: delay buffers [join $masters { }]"
}
close $plan
puts "== $trimmed delay buffers take another threshold"
set left [report_left]
if {[timing_missed $left]} {
  set left [repair_and_route $::env(STAGE_OUTPUT)_drc.rpt]
}
report_partition_clocks trimmed
count_router_violations $::env(STAGE_OUTPUT)_check.rpt
