# Port buffer trial, in a flat session of one mode at one corner

# The budget table weighs the top's share of each partition port's path. On
# the link outputs that share is the port buffer in the strip under the
# partition, and on the partition's inputs it is the top's cell that drives
# the wire to the pin. This session times the routed top with the routed
# partition in every copy, as flat timing does, and writes the slack at every
# partition pin twice: as laid, and with each of those cells taking a faster
# cell of the same footprint family (the same function, a larger drive or the
# same, at the fastest threshold). port_plan.py then keeps a change only where
# it mends a negative setup margin and leaves every hold margin above its
# floor. The slack is written with all changes at once: each cell changes the
# delay of its own pin's path, and the load on the partition's or the station's
# cell ahead of it.

source scripts/flat_timing.tcl
set out $::env(FLAT_OUT)

# The faster cell for a driver, or nothing
# An inverter takes at least INVx3 and a buffer at least the trial's port
# buffer size, at the fastest threshold. Other cells are left alone.
set trial_inverter INVx3
set trial_buffer BUFx3
proc faster_master {master} {
  global trial_inverter trial_buffer
  if {![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_[A-Z]+$} $master -> kind size suffix]} {
    return ""
  }
  set floor [expr {$kind eq "INV" ? $trial_inverter : $trial_buffer}]
  regexp {x(\d+)} $floor -> least
  set name [expr {$size < $least ? $floor : "${kind}x$size$suffix"}]
  set faster ${name}_ASAP7_75t_SL
  if {[get_lib_cells -quiet */$faster] eq "" || $faster eq $master} {
    return ""
  }
  return $faster
}

# The candidates: the driver of each link output port, and the top's driver of
# each partition input pin
set candidates [dict create]
set pins_of [dict create]
foreach port [get_ports {dn_*}] {
  if {[get_property $port direction] ne "output"} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    # The partition pins that the port buffer serves
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set served {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
      if {[regexp {^u_port\d+/} [get_full_name $pin]]} {
        lappend served [get_full_name $pin]
      }
    }
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set faster [faster_master $master]
    if {$faster ne "" && [llength $served] > 0} {
      dict set candidates $name [list $master $faster]
      foreach pin $served {
        dict lappend pins_of $name $pin
      }
    }
  }
}
set outputs [dict size $candidates]
foreach partition $partitions {
  foreach pin [get_pins $partition/* -filter "direction == input"] {
    if {[get_full_name $pin] eq "$partition/clk"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[string first / $name] >= 0} {
        continue
      }
      set master [get_property $cell ref_name]
      set faster [faster_master $master]
      if {$faster ne ""} {
        dict set candidates $name [list $master $faster]
        dict lappend pins_of $name [get_full_name $pin]
      }
    }
  }
}
puts "port trial: [dict size $candidates] candidates, $outputs of them link output port buffers"

# Write the candidates and the pins that each serves
set csv [open $out/candidates.csv w]
puts $csv "instance,master,trial_master,pin"
dict for {name masters} $candidates {
  foreach pin [lsort -unique [dict get $pins_of $name]] {
    puts $csv "$name,[lindex $masters 0],[lindex $masters 1],\"[string map {\" {}} $pin]\""
  }
}
close $csv

# Time every partition pin with all candidates changed
dict for {name masters} $candidates {
  replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
}
set csv [open $out/trial_ports.csv w]
puts $csv "partition,port,direction,setup_slack_ps,hold_slack_ps"
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      lappend values [expr {abs($slack) > 1e20 ? "" : [format %.1f $slack]}]
    }
    set port [string range [get_full_name $pin] [string length $partition/] end]
    puts $csv "$partition,\"$port\",[get_property $pin direction],[join $values ,]"
  }
}
close $csv
puts [format "port trial: done, with the trial cells setup WNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [worst_slack -min]]
