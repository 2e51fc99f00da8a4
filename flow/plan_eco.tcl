# Routed ECO for the clock tree plan and the scan port budgets

# It builds the chains of the plan that CHAIN_PLAN names. The first plan
# aligns the partitions, the second weighs the budgets on the routed wires of
# the first; the scan wires are sped up once, since a repeater that already
# takes the scan wire buffer keeps it.

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/repair_constraints.tcl
source flow/eco_modes.tcl
source flow/align_partitions.tcl
set left [report_left]
report_partition_clocks before

# Edit the chains and the scan wires inside the incremental global route,
# repair what the edits moved and route the changes
set left [repair_and_route $::env(STAGE_OUTPUT)_drc.rpt {
  # Apply the chain plan
  # The chain search timed one buffer more or fewer just before the last
  # buffer, which drives the wire to the pin, so the plan is applied there too.
  set plan [open $::env(CHAIN_PLAN)]
  set planned 0
  foreach line [split [read $plan] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line name masters
    set masters [split $masters +]
    set chain [chain_of $name]
    set last [lindex $chain end]
    if {[llength $masters] == [llength $chain] + 1} {
      set index 0
      while {[$block findInst ${name}_clock_delay_plan$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell [lindex $masters end-1] -load_pins [get_pins $last/A] \
        -buffer_name ${name}_clock_delay_plan$index -net_name ${name}_clock_delay_plan$index
    } elseif {[llength $masters] == [llength $chain] - 1} {
      remove_buffers [lindex $chain end-1]
    } elseif {[llength $masters] != [llength $chain]} {
      error "plan ECO: $name has [llength $chain] delay buffers, and the plan gives [llength $masters]"
    }
    set chain [chain_of $name]
    if {[llength $chain] != [llength $masters]} {
      error "plan ECO: $name's chain has [llength $chain] buffers after the edit, [llength $masters] planned"
    }
    foreach buffer $chain master $masters {
      [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $master]
    }
    puts "== $name: delay buffers [join $masters { }]"
    incr planned
  }
  close $plan
  if {$planned != [llength $partitions]} {
    error "plan ECO: the plan gives $planned of [llength $partitions] partitions"
  }

  # Speed up the long wires between the top's scan ports and the partitions'
  # The partition's shift budgets give the top 1,000 ps between its scan ports,
  # which the tester drives and reads 3,000 ps from the clock, and the
  # partition's pins. The repeaters that the repair left on those wires are
  # sized for slew alone, and some wires cross the whole die. On each wire with
  # at least scan_wire_min_repeaters of them, each repeater but the hold
  # buffers takes the scan wire buffer. Shorter wires keep theirs, since they
  # meet the budget and their hold margin at the partition's pin is small.
  proc scan_repeater {inst} {
    expr {$inst ne "" && [regexp {^BUFx} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]}
  }
  set sped 0
  foreach name $partitions {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set repeaters {}
      if {[string match {scan_in*} $pin]} {
        # Back from the pin to the port
        set net [$iterm getNet]
        while {$net ne "NULL"} {
          set driver ""
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set driver [$other getInst]
            }
          }
          if {![scan_repeater $driver]} {
            break
          }
          lappend repeaters $driver
          set net [[signal_iterm $driver A] getNet]
        }
      } elseif {[string match {scan_out*} $pin]} {
        # Forward from the pin to the port
        set net [$iterm getNet]
        while {$net ne "NULL"} {
          set loads [lsearch -all -inline -not [lmap other [$net getITerms] {
            expr {[$other isInputSignal] ? [$other getInst] : ""}}] ""]
          if {[llength $loads] != 1 || ![scan_repeater [lindex $loads 0]]} {
            break
          }
          lappend repeaters [lindex $loads 0]
          set net [[signal_iterm [lindex $loads 0] Y] getNet]
        }
      } else {
        continue
      }
      if {[llength $repeaters] < $scan_wire_min_repeaters} {
        continue
      }
      foreach repeater $repeaters {
        $repeater swapMaster [[ord::get_db] findMaster $scan_wire_buffer]
      }
      puts "== $name/$pin: [llength $repeaters] scan wire repeaters take $scan_wire_buffer"
      incr sped [llength $repeaters]
    }
  }
  puts "== $sped scan wire repeaters take $scan_wire_buffer"
}]
report_partition_clocks after

# Count the router's violations and name the budgets' reference register
count_router_violations $::env(STAGE_OUTPUT)_check.rpt
write_reference $::env(STAGE_OUTPUT)_reference.txt
