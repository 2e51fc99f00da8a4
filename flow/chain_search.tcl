# Partition clock chain search, in a flat session at one corner

# The top aligns each partition to its own view, which gives the partition's
# mean register arrival at one pin slew and midway between early and late.
# The clock tree plan is judged on the flat design, from the late arrivals at
# every register of both levels, where the chain's last buffer sets the slew
# at the partition's pin. This session links the routed top with the routed
# partition in each copy and times every choice of threshold for each delay
# buffer of a chain, and of size as well for its last buffer, which drives the
# wire to the pin. For each choice it writes the partition's mean register
# arrival and the top's, so that the choice can be made over both corners.
# With CHAIN_TRIM set, each buffer keeps its size and only its threshold is
# tried, so that a chain on the routed wires can be trimmed without routing.

set corner $::env(CHAIN_CORNER)
set trim [expr {[info exists ::env(CHAIN_TRIM)] && $::env(CHAIN_TRIM) eq "1"}]
set platform $::env(PLATFORM_DIR)
set started [clock seconds]
set_thread_count $::env(THREADS)
source scripts/read_libraries.tcl
source flow/settings/erinome_mxs.tcl
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design erinome_mxs
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mxs_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  error "chain search: [llength $partitions] partition copies linked, 8 expected"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(PORT_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/erinome_mxs.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)

# Sort the register clock pins by level
set pins [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  foreach partition $partitions {
    if {[string first "$partition/" $name] == 0} {
      set level $partition
      break
    }
  }
  dict lappend pins $level $pin
}

# Return the mean late rising arrival over a list of clock pins
proc late_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e20} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "chain search: no clock arrival at the registers"
  }
  return [expr {$sum / $count}]
}
set top_mean [late_mean [dict get $pins top]]
puts [format "chain search: %s corner, top mean %.1f ps over %d registers" $corner $top_mean \
  [llength [dict get $pins top]]]

# List the choices for one chain: every threshold for each buffer, and also
# every size for the last one unless the chain is only trimmed
proc choices {originals} {
  global chain_vts chain_last_sizes trim
  set lists {{}}
  set count [llength $originals]
  for {set index 0} {$index < $count} {incr index} {
    regexp {^(.*)_ASAP7_75t_[A-Z]+$} [lindex $originals $index] -> size
    if {!$trim && $index == $count - 1} {
      set sizes $chain_last_sizes
    } elseif {$trim} {
      set sizes [list $size]
    } else {
      set sizes {BUFx2}
    }
    set longer {}
    foreach list $lists {
      foreach size $sizes {
        foreach vt $chain_vts {
          lappend longer [concat $list [list ${size}_ASAP7_75t_$vt]]
        }
      }
    }
    set lists $longer
  }
  return $lists
}

# Return a chain's buffers from the first to the last, found by tracing back
# from the partition's clock pin
proc chain_of {partition} {
  set chain {}
  set pin [get_pins $partition/clk]
  while 1 {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    if {![string match "${partition}_clock_delay_*" [get_full_name $cell]]} {
      break
    }
    set chain [linsert $chain 0 [get_full_name $cell]]
    set pin [get_pins [get_full_name $cell]/A]
  }
  return $chain
}

# Time every choice of masters for the chain as it stands; the standing
# chain's own masters are marked as current
proc time_choices {partition chain {standing 0}} {
  global out corner pins top_mean
  set original [lmap cell $chain {get_property [get_cells $cell] ref_name}]
  set tried 0
  foreach masters [choices $original] {
    foreach cell $chain master $masters {
      replace_cell $cell $master
    }
    set pin [get_property [get_pins $partition/clk] arrival_max_rise]
    set registers [late_mean [dict get $pins $partition]]
    set current [expr {$standing && $masters eq $original}]
    puts $out [format "%s,%s,%s,%d,%.2f,%.2f,%.2f" $corner $partition [join $masters +] $current $pin $registers \
      $top_mean]
    incr tried
  }
  foreach cell $chain master $original {
    replace_cell $cell $master
  }
  return $tried
}

# Put a buffer in front of a pin, or take one out, by editing the netlist
proc add_buffer {name master pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  make_instance $name $master
  make_net $name
  disconnect_pin $net $pin
  connect_pin $net $name/A
  connect_pin $name $name/Y
  connect_pin $name $pin
}
proc drop_buffer {name} {
  set in [get_nets -of_objects [get_pins $name/A]]
  set out [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $out -filter "direction == input"]
  disconnect_pin $in $name/A
  foreach pin $loads {
    disconnect_pin $out [get_full_name $pin]
    connect_pin $in [get_full_name $pin]
  }
  delete_instance [get_cells $name]
  delete_net $out
}

# Time each partition's chain as it stands and, unless it is only trimmed,
# with one buffer more and with one buffer fewer. A buffer is added or
# removed just before the last one, where the wires are short, so the long
# wire to the pin keeps its parasitics. An added net has none, and the buffer
# that a shorter chain lost is put back without them, so the shorter chain is
# timed last.
set out [open $::env(CHAIN_OUT) w]
puts $out "corner,partition,masters,current,pin_ps,registers_ps,top_ps"
foreach partition $partitions {
  set chain [chain_of $partition]
  set count [llength $chain]
  set original [join [lmap cell $chain {get_property [get_cells $cell] ref_name}] +]
  set tried [time_choices $partition $chain 1]
  if {$trim} {
    puts "chain search: $partition, $count delay buffers ($original), $tried choices timed"
    continue
  }
  set last [lindex $chain end]
  add_buffer ${partition}_clock_delay_added BUFx2_ASAP7_75t_SL $last/A
  incr tried [time_choices $partition [chain_of $partition]]
  drop_buffer ${partition}_clock_delay_added
  if {$count >= 2} {
    set before [lindex $chain end-1]
    set master [get_property [get_cells $before] ref_name]
    drop_buffer $before
    incr tried [time_choices $partition [chain_of $partition]]
    add_buffer $before $master $last/A
  }
  if {[llength [chain_of $partition]] != $count} {
    error "chain search: $partition's chain was not restored"
  }
  puts "chain search: $partition, $count delay buffers ($original), $tried choices timed"
}
close $out
puts "chain search: done after [expr {[clock seconds] - $started}] s"
