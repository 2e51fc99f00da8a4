# Flat timing across both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set platform $::env(PLATFORM_DIR)
set out $::env(FLAT_OUT)
set started [clock seconds]
file mkdir $out
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(THREADS)
}
puts "flat timing: $mode mode at the $corner corner"

# Read the design from the levels, or from the hand-off views alone
set handoff [expr {[info exists ::env(FLAT_HANDOFF)] ? $::env(FLAT_HANDOFF) : ""}]
if {$handoff ne ""} {
  puts "flat timing: reading the hand-off views in $handoff"
  set kit $platform/lib/NLDM
  source $handoff/erinome_mxs_flat.tcl
} else {
  # Read the corner's libraries
  source scripts/read_libraries.tcl

  # Link the top with the partition's netlist in each copy
  read_verilog $::env(PORT_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design erinome_mxs
}
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == mxs_port" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  puts "flat timing: FAIL, [llength $partitions] partition copies linked, 8 expected"
  exit 1
}
puts "flat timing: linked [llength $partitions] partition copies after [expr {[clock seconds] - $started}] s"

set propagated $::env(CLOCK_TREE_BUILT)
if {$handoff eq ""} {
  # Annotate the wires, the partition's once for each copy
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PORT_SPEF)
  }

  # Apply the mode's constraints. The top's wires are read again afterwards, because the
  # port loads in the constraints are timed wrongly until the parasitics are read anew.
  # The top's budgets count from the register nearest the mean arrival of the
  # top's own registers. Here the partitions' registers are registers too, so
  # the constraints would take the reference from both levels, and a register
  # inside one copy would share that copy's clock path with its ports. The
  # routed top names its reference register, which replaces the search.
  set constraints constraints/erinome_mxs.$mode.sdc
  if {$propagated} {
    set ::clock_tree_built 1
    set reference ""
    if {[info exists ::env(FLAT_REFERENCE)] && [file exists $::env(FLAT_REFERENCE)]} {
      set file [open $::env(FLAT_REFERENCE)]
      foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq $mode} {
          set reference [lindex $line 1]
        }
      }
      close $file
    }
    if {$reference eq "" || [get_pins -quiet $reference] eq ""} {
      puts "flat timing: FAIL, no reference register of the $mode mode in [expr {[info exists ::env(FLAT_REFERENCE)] ? $::env(FLAT_REFERENCE) : {FLAT_REFERENCE}}]"
      exit 1
    }
    set file [open $constraints]
    set text [read $file]
    close $file
    set search {[at_mean_arrival clk]}
    if {[string first $search $text] < 0} {
      puts "flat timing: FAIL, $constraints does not search the reference register"
      exit 1
    }
    set constraints $out/erinome_mxs.$mode.input.sdc
    set file [open $constraints w]
    puts -nonewline $file [string map [list $search "\[list -clock clk -reference_pin \[get_pins {$reference}\]\]"] $text]
    close $file
    puts "flat timing: budgets count from $reference"
  }
  read_sdc $constraints
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
  read_spef $::env(TOP_SPEF)

  # Write the constraints as the timer holds them, with the budgets' reference register
  # resolved, so that the hand-off views time without the sign-off helper.
  write_sdc -no_timestamp $out/erinome_mxs.$mode.sdc
}

# Check that every driver with a load has its wires. The unannotated drivers that may remain
# are outputs that synthesis left without a load (such as a full adder's spare carry).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name] || [llength $unannotated] >= 20} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins [string map {\[ \\\[ \] \\\]} $name]]]
  set loads 0
  if {$net ne ""} {
    with_output_to_variable report { report_net $net }
    regexp {Number of loads: (\d+)} $report -> loads
  }
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  puts "flat timing: FAIL, the annotation report could not be read"
  exit 1
}
puts "flat timing: [llength $unannotated] loaded drivers without parasitics, $partial partly annotated,\
  $unloaded without a load"
if {[llength $unannotated] > 0 || $partial > 0} {
  puts "flat timing: FAIL, wires missing, first [lrange $unannotated 0 4]"
  exit 1
}
if {$propagated} {
  puts "flat timing: clocks propagated through the built trees"
} else {
  puts "flat timing: clocks ideal, since a level has no tree yet"
}

# Report setup and hold
set figures {}
foreach {check delay} {setup max hold min} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  dict set figures $check [list $worst $total]
  puts [format "flat timing: %s %s %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $out/${check}_paths.rpt
}

# Record the slack at every port of every partition copy
set csv [open $out/partition_ports.csv w]
puts $csv "partition,port,direction,setup_slack_ps,hold_slack_ps"
set ports 0
foreach partition $partitions {
  foreach pin [get_pins $partition/*] {
    set values {}
    foreach property {slack_max slack_min} {
      set slack [get_property $pin $property]
      lappend values [expr {abs($slack) > 1e20 ? "" : [format %.1f $slack]}]
    }
    set port [string range [get_full_name $pin] [string length $partition/] end]
    puts $csv "$partition,\"$port\",[get_property $pin direction],[join $values ,]"
    incr ports
  }
}
close $csv
puts "flat timing: slack at $ports partition pins in $out/partition_ports.csv"

# Measure the clock at the registers of each level
# Skew and insertion delay are read from the rising arrival at every register
# clock pin, the partitions' from their clock pin on.
if {$propagated} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e20} {
      continue
    }
    set name [get_full_name $pin]
    set level top
    foreach partition $partitions {
      if {[string first "$partition/" $name] == 0} {
        set level $partition
        break
      }
    }
    dict lappend arrivals $level $arrival
  }
  if {![dict exists $arrivals top] || [dict size $arrivals] != 9} {
    puts "flat timing: FAIL, clock arrivals found for [dict size $arrivals] of 9 levels"
    exit 1
  }
  set top_values [dict get $arrivals top]
  set top_mean [expr {[tcl::mathop::+ {*}$top_values] / [llength $top_values]}]
  set csv [open $out/clock_arrivals.csv w]
  puts $csv "level,registers,pin_ps,min_ps,mean_ps,max_ps,skew_ps,insertion_ps,offset_ps"
  foreach level [concat top $partitions] {
    set values [dict get $arrivals $level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$level eq "top"} {
      set pin 0.0
    } else {
      set pin [get_property [get_pins $level/clk] arrival_max_rise]
    }
    puts $csv [format "%s,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f" $level [llength $values] $pin \
      $low $mean $high [expr {$high - $low}] [expr {$mean - $pin}] [expr {$mean - $top_mean}]]
    puts [format "flat timing: clock %s, %d registers from %.1f to %.1f ps, mean %.1f, skew %.1f,\
      clock pin %.1f, insertion %.1f, %+.1f ps from the top's mean" $level [llength $values] $low $high \
      $mean [expr {$high - $low}] $pin [expr {$mean - $pin}] [expr {$mean - $top_mean}]]
  }
  close $csv
}

# Give the verdict
set failed 0
dict for {check pair} $figures {
  if {[lindex $pair 0] < 0} {
    set failed 1
  }
}
set elapsed [expr {[clock seconds] - $started}]
if {$failed} {
  puts "flat timing: $mode $corner FAIL after $elapsed s"
  exit 1
}
puts "flat timing: $mode $corner PASS after $elapsed s"
