# Partition clock alignment

set block [ord::get_db_block]

# Read the partition view's insertion delay at each corner
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set insertion {}
foreach corner {slow fast} {
  foreach master $hard_blocks {
    set file [open $::env(BLOCK_VIEWS)/${master}_$corner.clock]
    dict set insertion $corner [string trim [read $file]]
    close $file
  }
}

# Return a pin's clock arrival in ps, midway between early and late
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin at the $corner corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Return each partition's register offset from the top's mean register arrival
proc partition_offsets {} {
  global partitions insertion
  set offsets {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk $corner]
    foreach name $partitions {
      set pin [clock_pin_arrival $name/clk $corner]
      set registers [expr {$pin + [dict get $insertion $corner]}]
      dict set offsets $name $corner [list $mean $pin $registers [expr {$registers - $mean}]]
    }
  }
  return $offsets
}

# Report the offsets against the clock plan
proc report_partition_clocks {stage} {
  global partitions clock_offset_limit
  set offsets [partition_offsets]
  set worst 0.0
  foreach name $partitions {
    foreach corner {slow fast} {
      lassign [dict get $offsets $name $corner] mean pin registers offset
      set worst [expr {max($worst, abs($offset))}]
      puts [format "== clock plan %s: %s %s top mean %.1f ps, clock pin %.1f ps, registers %.1f ps, offset %+.1f ps" \
        $stage $name $corner $mean $pin $registers $offset]
    }
  }
  puts [format "== clock plan %s: largest offset %.1f ps, the plan allows %.1f ps" $stage $worst $clock_offset_limit]
  return $offsets
}

# Count a partition's delay buffers
proc delay_buffers {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${name}_clock_delay*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Set each partition's delay chain from its offset
# The chain length follows from the measured arrivals alone: the offsets at
# both corners are divided by one buffer's delay there and averaged, and the
# chain grows or shrinks by that many buffers in one step.
set offsets [report_partition_clocks before]
foreach name $partitions {
  set steps {}
  foreach corner {slow fast} {
    lappend steps [expr {-[lindex [dict get $offsets $name $corner] 3] / $clock_delay_step($corner)}]
  }
  set change [expr {round(([lindex $steps 0] + [lindex $steps 1]) / 2.0)}]
  set chain [delay_buffers $name]
  set length [expr {max(0, [llength $chain] + $change)}]
  if {$length < [llength $chain]} {
    remove_buffers {*}[lrange [lsort -dictionary $chain] $length end]
  }
  for {set index [llength [delay_buffers $name]]} {$index < $length} {incr index} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $name/clk] \
      -buffer_name ${name}_clock_delay_$index -net_name ${name}_clock_delay_$index
  }
  puts "== $name: [llength $chain] delay buffers before, [llength [delay_buffers $name]] after"
}
estimate_parasitics $estimate
report_partition_clocks after
