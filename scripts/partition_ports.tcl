# Partition port slack under its own budgets

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(FLAT_OUT)
file mkdir $out
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}
puts "partition ports: $mode mode at the $corner corner"

# Read the corner's libraries
source scripts/read_libraries.tcl

# Load the partition with its wires and its own constraints
read_verilog $::env(PORT_NETLIST)
link_design mxs_port
read_spef $::env(PORT_SPEF)
set propagated $::env(CLOCK_TREE_BUILT)
if {$propagated} {
  set ::clock_tree_built 1
}
if {[info exists ::env(PORT_SDC)] && $::env(PORT_SDC) ne ""} {
  puts "partition ports: constraints from $::env(PORT_SDC)"
  read_sdc $::env(PORT_SDC)
} else {
  read_sdc constraints/mxs_port.$mode.sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_spef $::env(PORT_SPEF)

# Read back the port budgets as the timer holds them. A delay given without -max or -min
# holds for both, and of several delays on one port the largest and the smallest count.
write_sdc $out/mxs_port.$mode.written.sdc
set budgets {}
set written [open $out/mxs_port.$mode.written.sdc]
foreach line [split [read $written] \n] {
  if {![regexp {^set_(input|output)_delay\s+(-?[\d.]+)\s(.*)\[get_ports\s+(.*)\]\s*$} $line \
      -> direction value options ports]} {
    continue
  }
  set bounds [lsearch -all -inline -regexp [split $options] {^-(max|min)$}]
  if {$bounds eq ""} {
    set bounds {-max -min}
  }
  if {[string index $ports 0] eq "\{"} {
    set ports [string range $ports 1 end-1]
  }
  foreach port $ports {
    foreach bound $bounds {
      set bound [string range $bound 1 end]
      set budget $value
      if {[dict exists $budgets $port $bound]} {
        set kept [dict get $budgets $port $bound]
        set budget [expr {$bound eq "max" ? max($kept, $value) : min($kept, $value)}]
      }
      dict set budgets $port $bound $budget
    }
  }
}
close $written
puts "partition ports: budgets for [dict size $budgets] ports"

# Mark the clock ports, which carry no budget
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Record each port's budget and slack
set csv [open $out/partition_ports.csv w]
puts $csv "port,direction,clock,budget_max_ps,budget_min_ps,setup_slack_ps,hold_slack_ps"
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set values {}
  foreach bound {max min} {
    lappend values [expr {[dict exists $budgets $name $bound] ? [dict get $budgets $name $bound] : ""}]
  }
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    lappend values [expr {abs($slack) > 1e20 ? "" : [format %.1f $slack]}]
  }
  puts $csv "\"$name\",[get_property $port direction],[expr {$name in $clock_ports}],[join $values ,]"
  incr ports
}
close $csv
puts "partition ports: $ports ports in $out/partition_ports.csv"
