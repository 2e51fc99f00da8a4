# Clock tree

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Detach the macro clock pins
# The tree builder would give the register files a tree of their own, clocked
# well before the flops. They are hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set detached {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $macro_masters} {
    lappend detached $iterm
  }
}
foreach iterm $detached {
  $iterm disconnect
}
puts "== [llength $detached] macro clock pins detached"

# Set the clock gates' threshold
set swapped 0
foreach inst [$block getInsts] {
  if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> base]} {
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$clock_gate_vt]
    if {$master ne [$inst getMaster]} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "== $swapped clock gates swapped to ${clock_gate_vt}VT"

# Build the tree
# Options that only this router takes, such as its skew limit, come from the
# make include.
set_wire_rc -clock -layer $clock_wire_layer
set buffers [lmap cell $clock_buffers {string cat $cell _ASAP7_75t_ $clock_buffer_vt}]
clock_tree_synthesis -apply_ndr $clock_ndr -buf_list $buffers -root_buf [lindex $buffers end] \
  {*}$::env(TREE_OPTIONS)

# Check a clock net's path to the root for a gate
proc ungated {net root} {
  while {$net ne $root} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 1
}

# Find the free-running leaf buffers of the register tree
set leaves {}
foreach net [$block getNets] {
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] \
      && [ungated $net $clock_net]} {
    lappend leaves $driver
  }
}
puts "== [llength $leaves] free-running leaf buffers"

# Give each macro a buffer beside its nearest unused leaf buffer
# The new buffer stands next to the leaf, shares its input net and master, and
# drives the long wire to the macro itself. The macros are then clocked about
# 40 ps after the mean register at the slow corner. Placed at the macro, the
# buffer hung on a long input wire and clocked them 70 ps after. Two macro
# buffers beside one leaf made the partition's worst drop (0.75% on VSS), so
# each leaf takes one.
set macro_pins {}
foreach iterm $detached {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set index 0
set used_leaves {}
dict for {macro pins} $macro_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]
  set best ""
  foreach leaf $leaves {
    if {$leaf in $used_leaves} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lappend used_leaves $best
  set name macro_clock_[incr index]
  set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "== %s clocked by %s beside %s, %.1f um away" $macro [$buffer getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}
detailed_placement

# Budget the ports against the tree
source flow/repair_constraints.tcl
estimate_parasitics -placement

# Align the partitions with the top's registers
# The tree builder balances a partition on the latest insertion delay in its
# timing view, which leaves the partition's registers early.
if {[llength $hard_blocks]} {
  source flow/align_partitions.tcl
  report_partition_clocks tree
  set_partition_chains
  detailed_placement
  estimate_parasitics -placement
  report_partition_clocks aligned
}

# Repair setup and hold
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin $tree_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement

# Report the scan_en tree
set nets [list [[$block findBTerm scan_en] getNet]]
set repeaters 0
set enable_pins 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    } elseif {[regexp {^(BUF|INV)} $master]} {
      incr repeaters
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    } else {
      incr enable_pins
    }
  }
}
puts "== scan_en reaches $enable_pins pins through $repeaters repeaters, at most $widest pins a net"

# Report the tree and timing
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_stage_timing
report_check_types -max_slew -max_capacitance -max_fanout -violators
