# Routed ECO of the top's port cells, as the port plan gives them

# The budget table weighs the top's share of each partition port's path. The
# port plan (flow/port_plan.py, from flat trials on the chain trim's routed
# wires) names the cells on those shares to change: link output port buffers
# and the top's drivers of partition input pins, each taking a faster cell of
# its family where that mends a negative setup margin without spending the
# hold margin that its bus needs, and partition output pins whose wire to the
# top's logic gets a buffer at the pin. The changed cells are legalised, their
# nets routed again, and the timing repaired only if the changes leave a miss.
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/repair_constraints.tcl
source flow/eco_modes.tcl
source flow/align_partitions.tcl
lassign [split $signal_layers -] bottom_layer top_layer

# The isolating buffer and how far above the partition's north edge it stands
set isolate_buffer BUFx4f_ASAP7_75t_SL
set isolate_rise 1.5

# Read the plan
set plan [open $::env(PORT_PLAN)]
set swaps {}
set isolations {}
foreach line [split [read $plan] \n] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  switch [lindex $line 0] {
    swap {
      lappend swaps [lrange $line 1 2]
    }
    isolate {
      lappend isolations [lindex $line 1]
    }
    default {
      error "port ECO: cannot read the plan line '$line'"
    }
  }
}
close $plan
puts "== port plan: [llength $swaps] cells to swap, [llength $isolations] pins to isolate"

# Time the routed wires as they are, for the isolating buffers' choice of loads
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(STAGE_INPUT)].spef

remove_fillers
global_route -start_incremental

# Swap the cells. A port buffer is held FIRM in its strip; it is let move for
# the legalisation, since the larger cell may overlap its neighbour, and held
# again afterwards.
set freed {}
foreach swap $swaps {
  lassign $swap name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "port ECO: no cell $name"
  }
  set new [[ord::get_db] findMaster $master]
  if {$new eq "NULL"} {
    error "port ECO: no master $master"
  }
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend freed $inst
  }
  # A port buffer is also held dont_touch, against the repair; it keeps that
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $new
  $inst setDoNotTouch $held
}

# Isolate the pins: a buffer right above the pin drives the pin's wire to the
# top's logic, and joins the fence of the port station above the partition.
foreach pin $isolations {
  lassign [split $pin /] name port
  set partition [$block findInst $name]
  set iterm [$partition findITerm $port]
  if {$partition eq "NULL" || $iterm eq "NULL"} {
    error "port ECO: no pin $pin"
  }
  set box [$partition getBBox]
  set shape [$iterm getBBox]
  set x [$shape xCenter]
  set y [$shape yCenter]
  if {$y < [$box yMax] - [ord::microns_to_dbu 1.0]} {
    error "port ECO: $pin is not on the partition's north edge"
  }
  set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns [$box yMax]] + $isolate_rise}]]
  # The load of the worst path stays on the pin's wire, and the buffer drives
  # the others, so that the worst path gains the others' wire and loses no
  # stage. A single load is driven by the buffer.
  set net [get_nets [[$iterm getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 1} {
    set worst [lindex [lsort -real -index 1 [lmap load $loads {list $load [get_property $load slack_max]}]] 0 0]
    set others [lsearch -all -inline -not -exact $loads $worst]
    puts "== $pin: [get_full_name $worst] stays on the pin's wire"
    set buffer [insert_buffer -buffer_cell $isolate_buffer -load_pins $others -location $location \
      -buffer_name port_isolate -net_name port_isolate]
  } else {
    set buffer [insert_buffer -buffer_cell $isolate_buffer -net $net -location $location \
      -buffer_name port_isolate -net_name port_isolate]
  }
  set inst [$block findInst [get_name $buffer]]
  regexp {(\d+)$} $name -> number
  set group [$block findGroup station_$number]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  puts "== $pin: [$inst getName] ($isolate_buffer) at $location"
}

detailed_placement
foreach inst $freed {
  $inst setPlacementStatus FIRM
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $::env(STAGE_OUTPUT)_drc.rpt -verbose 1
filler_placement $filler_masters
check_placement
puts "== [llength $swaps] cells swapped, [llength $isolations] pins isolated"

# Repair only what the changes left
set left [report_left]
if {[timing_missed $left]} {
  set left [repair_and_route $::env(STAGE_OUTPUT)_drc.rpt]
}
report_partition_clocks ported
count_router_violations $::env(STAGE_OUTPUT)_check.rpt
write_reference $::env(STAGE_OUTPUT)_reference.txt
