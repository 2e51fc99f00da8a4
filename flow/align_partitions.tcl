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

# Measure the top's mean register arrival at each corner
proc measure_top_mean {} {
  global top_mean
  foreach corner {slow fast} {
    dict set top_mean $corner [mean_clock_arrival clk $corner]
  }
}

# Return a partition's register offsets from the top's mean at both corners
proc partition_offset {name} {
  global top_mean insertion
  set offsets {}
  foreach corner {slow fast} {
    set registers [expr {[clock_pin_arrival $name/clk $corner] + [dict get $insertion $corner]}]
    lappend offsets [expr {$registers - [dict get $top_mean $corner]}]
  }
  return $offsets
}

# Weigh a partition's offsets by one delay buffer's delay at each corner
# A chain in place gives its own buffers' mean delay, because the last one
# drives the wire to the pin and takes more than the others.
proc corner_steps {offsets {name ""}} {
  global clock_delay_step
  set steps {}
  foreach corner {slow fast} offset $offsets {
    set step $clock_delay_step($corner)
    set chain [expr {$name eq "" ? {} : [delay_buffers $name]}]
    if {[llength $chain]} {
      set delay [expr {[clock_pin_arrival $name/clk $corner] - [clock_pin_arrival [lindex $chain 0]/A $corner]}]
      set step [expr {max($step / 2.0, $delay / [llength $chain])}]
    }
    lappend steps [expr {$offset / $step}]
  }
  return $steps
}

# Average the weighted offsets of both corners
proc offset_steps {offsets {name ""}} {
  set steps [corner_steps $offsets $name]
  return [expr {([lindex $steps 0] + [lindex $steps 1]) / 2.0}]
}

# Report the offsets against the clock plan
# The view gives the partition's registers midway between early and late at
# one pin slew, so flat timing reads them a few ps apart from this report.
# Returns the largest offset as a share of the plan's limit at its corner.
proc report_partition_clocks {stage} {
  global partitions clock_plan_limit top_mean insertion
  measure_top_mean
  set worst 0.0
  foreach name $partitions {
    foreach corner {slow fast} offset [partition_offset $name] {
      set worst [expr {max($worst, abs($offset) / $clock_plan_limit($corner))}]
      set registers [expr {[dict get $top_mean $corner] + $offset}]
      puts [format "== clock plan %s: %s %s top mean %.1f ps, clock pin %.1f ps, registers %.1f ps, offset %+.1f ps" \
        $stage $name $corner [dict get $top_mean $corner] [expr {$registers - [dict get $insertion $corner]}] \
        $registers $offset]
    }
  }
  puts [format "== clock plan %s: largest offset %.2f of the plan's %.1f ps at SS and %.1f ps at FF" $stage $worst \
    $clock_plan_limit(slow) $clock_plan_limit(fast)]
  return $worst
}

# List a partition's delay buffers, the first one inserted first
proc delay_buffers {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${name}_clock_delay_*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Return an instance's signal pin, or stop if it has none
proc signal_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $name"
  }
  return $iterm
}

# Return a partition's delay buffers from the first to the last, traced back
# from its clock pin
proc chain_of {name} {
  set block [ord::get_db_block]
  set chain {}
  set iterm [signal_iterm [$block findInst $name] clk]
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match "${name}_clock_delay_*" [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 [$driver getName]]
    set iterm [signal_iterm $driver A]
  }
  return $chain
}

# Set each partition's delay chain from its offset
# The chain grows or shrinks in one step by the number of buffers that the
# measured offsets ask for, averaged over the two corners. Rounded up, it
# leaves the partition late at both corners, or early by at most a quarter
# of a step, for trimming. A buffer's delay grows more from FF to SS than the
# tree's, so the corner with the fewest steps decides, or else removing a
# buffer can leave the partition early at SS with no buffer left to trim.
proc set_partition_chains {{rounding nearest}} {
  global partitions clock_delay_cell
  measure_top_mean
  foreach name $partitions {
    set steps [offset_steps [partition_offset $name] $name]
    if {$rounding eq "up"} {
      set fewest [tcl::mathfunc::min {*}[corner_steps [partition_offset $name] $name]]
      set change [expr {int(ceil(-$fewest - 0.25))}]
    } else {
      set change [expr {-round($steps)}]
    }
    set chain [delay_buffers $name]
    set length [expr {max(0, [llength $chain] + $change)}]
    if {$length < [llength $chain]} {
      remove_buffers {*}[lrange $chain $length end]
    }
    for {set index [llength [delay_buffers $name]]} {$index < $length} {incr index} {
      insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $name/clk] \
        -buffer_name ${name}_clock_delay_$index -net_name ${name}_clock_delay_$index
    }
    puts "== $name: [llength $chain] delay buffers before, [llength [delay_buffers $name]] after"
  }
}
