# Floorplan and scan check

# Load settings and design
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
source flow/settings/$design.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "== checking $design in $::env(CHECK_DEF)"

# Apply a bad input
if {$::env(CHECK_CASE) ne ""} {
  puts "== applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

# Read the routing limits
set limits_file [open signoff/$design.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {top_layer\s*=\s*"(M\d)"} $limits -> limit_top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> limit_supply_layer
set limit_die_area ""
regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits -> limit_die_area

# Set the specification's targets
set target_utilization 64.0
set utilization_tolerance 2.0
set max_channel 12.0
set keepout_width_share 12
set keepout_height_share 4
set partition_chains 4
set top_chains 8
set top_first_chain 32

# Report one item
set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    puts "PASS $item: $detail"
    incr passed
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Check the snapped outline against its goal
set die_area [expr {$die_width * $die_height}]
if {$limit_die_area eq ""} {
  result 0 "die area" "no die_area_um2 goal in signoff/$design.limits.toml"
} else {
  result [expr {$die_area <= $limit_die_area}] "die area" \
    [format "%.3f x %.3f um, %.0f um2, at most %.0f" $die_width $die_height $die_area $limit_die_area]
}

# List ports in bit order
proc ordered_terms {patterns} {
  set block [ord::get_db_block]
  set terms {}
  foreach pattern $patterns {
    set group {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] || [string match "$pattern\\\[*" $name]} {
        set bit -1
        regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - bit
        lappend group [list $term $base [expr {$bit eq "" ? -1 : $bit}]]
      }
    }
    foreach entry [lsort -dictionary -index 1 [lsort -integer -index 2 $group]] {
      lappend terms [lindex $entry 0]
    }
  }
  return $terms
}

# Find a pin's edge
proc pin_place {term} {
  global die
  set box [$term getBBox]
  if {[$box yMin] == [$die yMin]} {
    return [list south [$box xCenter]]
  } elseif {[$box yMax] == [$die yMax]} {
    return [list north [$box xCenter]]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west [$box yCenter]]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east [$box yCenter]]
  }
  return [list inside 0]
}

# Check a row of pins
proc check_pin_row {item terms edge} {
  if {[llength $terms] == 0} {
    result 0 $item "no ports to check"
    return {}
  }
  set last -1
  set misplaced {}
  set out_of_order {}
  set positions {}
  foreach term $terms {
    lassign [pin_place $term] side position
    if {$side ne $edge} {
      lappend misplaced "[$term getName] on $side"
    } elseif {$position <= $last} {
      lappend out_of_order [$term getName]
    }
    set last $position
    lappend positions $position
  }
  if {[llength $misplaced] > 0} {
    result 0 $item "[llength $misplaced] of [llength $terms] pins off the $edge edge, first [lindex $misplaced 0]"
  } elseif {[llength $out_of_order] > 0} {
    result 0 $item "[llength $out_of_order] pins out of order, first [lindex $out_of_order 0]"
  } else {
    result 1 $item "[llength $terms] pins on the $edge edge in order"
  }
  return $positions
}

# Gather the scan cells
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

# Find a scan net's next stops
proc next_stops {net} {
  set stops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
        lappend stops [list port [$term getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend stops [list block $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $stops
}

# Trace one scan chain
proc trace_chain {index} {
  set block [ord::get_db_block]
  set term [$block findBTerm "scan_in\[$index\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    return [list error "scan_in\[$index\] is not connected"]
  }
  set net [$term getNet]
  set flops 0
  set blocks {}
  while {1} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      return [list error "[llength $stops] next stops after $flops flops"]
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      return [list ok $flops $blocks $object]
    } elseif {$kind eq "flop"} {
      incr flops
      dict set ::chained [$object getName] 1
      set output [$object findITerm QN]
      if {$output eq "NULL"} {
        set output [$object findITerm Q]
      }
      set net [$output getNet]
    } else {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      lappend blocks "[$inst getName]/$pin"
      set out_pin [string map {scan_in scan_out} $pin]
      set net [[$inst findITerm $out_pin] getNet]
    }
    if {$net eq "NULL"} {
      return [list error "chain ends open after $flops flops"]
    }
  }
}

# Check the routing layers
set top_signal [lindex [split $signal_layers -] 1]
result [expr {[layer_number $top_signal] <= [layer_number $limit_top_layer]}] "routing layers" \
  "signals on $signal_layers, the specification's top layer is $limit_top_layer"
set high_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] eq "SIGNAL" && [layer_number $layer] > [layer_number $limit_top_layer]} {
        lappend high_pins [$term getName]
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] "pin layers" \
  "[llength $high_pins] signal pins above $limit_top_layer"
set supply_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set supply_top [expr {max($supply_top, [layer_number [[$wire getTechLayer] getName]])}]
      }
    }
  }
}
result [expr {$supply_top == [layer_number $limit_supply_layer]}] "supply layers" \
  "grid up to M$supply_top, the specification's top supply layer is $limit_supply_layer"

# Check rows and taps
set short_rows 0
set untapped 0
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_width} {
    incr short_rows
  }
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach tap [dict get $taps [$box yMin]] {
      if {[lindex $tap 0] >= [$box xMin] && [lindex $tap 1] <= [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {!$tapped} {
    incr untapped
  }
}
result [expr {$short_rows == 0 && $untapped == 0}] "rows" \
  "[llength [$block getRows]] rows, $short_rows under $min_row_width um, $untapped without a tap"

if {$design eq "mxs_port"} {

  # Check the utilization. On a placed partition the clock tree and the hold
  # buffers still to come are counted in, since the target holds once routed.
  set cell_area 0
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]]} {
      incr fillers
    } elseif {![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set placed [expr {100.0 * $cell_area / $core_area}]
  if {$fillers > 0} {
    result [expr {abs($placed - $target_utilization) <= $utilization_tolerance}] "utilization" \
      [format "%.1f%% routed, target %.0f%% within %.0f" $placed $target_utilization $utilization_tolerance]
  } else {
    set expected [expr {100.0 * ($cell_area + $hold_buffer_area + $clock_tree_area) / $core_area}]
    result [expr {abs($expected - $target_utilization) <= $utilization_tolerance}] "utilization" \
      [format "%.1f%% placed, %.1f%% with tree and hold buffers, target %.0f%% within %.0f" \
        $placed $expected $target_utilization $utilization_tolerance]
  }

  # Check pin sides and order
  check_pin_row "south pins" [ordered_terms [concat $south_request_pins $south_response_pins]] south
  check_pin_row "north pins" [ordered_terms [concat $north_request_pins $north_control_pins $north_response_pins]] north

  # Check the facing macro columns
  foreach master [list $egress_master $reorder_master] {
    set columns {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        dict lappend columns [[$inst getBBox] xMin] $inst
      }
    }
    set xs [lsort -integer [dict keys $columns]]
    if {[llength $xs] != 2 || [llength [dict get $columns [lindex $xs 0]]] != 3
        || [llength [dict get $columns [lindex $xs 1]]] != 3} {
      result 0 "macro columns" "$master is not in two columns of three"
      continue
    }
    set west [lsort -unique [lmap inst [dict get $columns [lindex $xs 0]] {$inst getOrient}]]
    set east [lsort -unique [lmap inst [dict get $columns [lindex $xs 1]]  {$inst getOrient}]]
    set west_edge [[[lindex [dict get $columns [lindex $xs 0]] 0] getBBox] xMax]
    set east_edge [lindex $xs 1]
    set channel [um [expr {$east_edge - $west_edge}]]
    result [expr {$west eq "MY" && $east eq "R0" && $channel >= $min_row_width}] "macro columns" \
      [format "%s west column %s, east column %s, %.2f um of logic between" $master $west $east $channel]
  }

  # Check the scan chains
  set chained {}
  result [expr {$scan_chains == $partition_chains && $scan_first_chain == 0}] "scan settings" \
    "$scan_chains chains from scan_in\[$scan_first_chain\], the target is $partition_chains"
  for {set index 0} {$index < $partition_chains} {incr index} {
    lassign [trace_chain $index] status flops blocks end
    if {$status ne "ok"} {
      result 0 "scan chain $index" $flops
    } else {
      result [expr {$end eq "scan_out\[$index\]" && $flops > 0 && [llength $blocks] == 0}] \
        "scan chain $index" "$flops flops to $end"
    }
  }
  result [expr {[dict size $chained] == [llength $scan_flops]}] "scan cells" \
    "[dict size $chained] of [llength $scan_flops] scan flops on the $partition_chains chains"
}

if {$design eq "erinome_mxs"} {

  # Check the partition row
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [list $inst [[$inst getBBox] xMin] [$inst getName]]
    }
  }
  set by_x [lmap entry [lsort -integer -index 1 $partitions] {lindex $entry 2}]
  set by_name [lsort -dictionary [lmap entry $partitions {lindex $entry 2}]]
  set bottoms [lsort -unique [lmap entry $partitions {[lindex $entry 0] getLocation}]]
  set bottoms [lsort -unique [lmap location $bottoms {lindex $location 1}]]
  result [expr {[llength $partitions] == $partition_count && $by_x eq $by_name
      && [llength $bottoms] == 1 && abs([um [lindex $bottoms 0]] - $partition_bottom) < 1e-6}] "partition row" \
    "[llength $partitions] partitions at y [um [lindex $bottoms 0]] um, west to east $by_x"
  set boxes [lmap entry [lsort -integer -index 1 $partitions] {[lindex $entry 0] getBBox}]

  # Check the channels
  set gaps {}
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    lappend gaps [um [expr {[[lindex $boxes [expr {$index + 1}]] xMin] - [[lindex $boxes $index] xMax]}]]
  }
  set plain [lreplace $gaps $keepout_after $keepout_after]
  set widest [tcl::mathfunc::max {*}$plain]
  result [expr {$channel_width <= $max_channel && $widest <= $max_channel
      && abs($widest - $channel_width) < 0.1}] "channels" \
    [format "set to %.2f um, widest placed %.2f um, the specification's limit %.0f um" \
      $channel_width $widest $max_channel]

  # Check the keep-out
  set keepout {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$keepout eq ""} {
    result 0 "keep-out" "no placement blockage"
  } else {
    lassign $keepout x0 y0 x1 y1
    set west_box [lindex $boxes $keepout_after]
    set east_box [lindex $boxes [expr {$keepout_after + 1}]]
    set sides [list [um [expr {$x0 - [$west_box xMax]}]] [um [expr {[$east_box xMin] - $x1}]]]
    set size_ok [expr {abs([um [expr {$x1 - $x0}]] - $die_width / $keepout_width_share) < 0.5
      && abs([um [expr {$y1 - $y0}]] - $die_height / $keepout_height_share) < 0.5 && $y0 == [$die yMin]}]
    set place_ok [expr {[lindex $sides 0] >= 0 && [lindex $sides 1] >= 0
      && [lindex $sides 0] <= $max_channel && [lindex $sides 1] <= $max_channel}]
    result [expr {$size_ok && $place_ok}] "keep-out" \
      [format "%.2f x %.2f um at the south edge, %.2f and %.2f um from its partitions" \
        [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] {*}$sides]
    set inside 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr inside
      }
    }
    set rows_inside 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        incr rows_inside
      }
    }
    result [expr {$inside == 0 && $rows_inside == 0}] "keep-out empty" \
      "$inside cells and $rows_inside rows inside"
    set blocked {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        lappend blocked [[$box getTechLayer] getName]
      }
    }
    set missing {}
    for {set layer 1} {$layer <= [layer_number $limit_supply_layer]} {incr layer} {
      if {[lsearch $blocked M$layer] < 0} {
        lappend missing M$layer
      }
    }
    result [expr {[llength $missing] == 0}] "keep-out wiring" \
      "routing blocked on [lsort -unique $blocked], open on [expr {[llength $missing] ? $missing : {none}}]"
  }

  # Check the band height
  set band [um [expr {[$die yMax] - [[lindex $boxes 0] yMax]}]]
  result [expr {$band >= $band_height_min}] "band" \
    [format "%.1f um above the partitions, at least %.1f um" $band $band_height_min]

  # Check the upstream pins
  set positions [check_pin_row "north pins" [ordered_terms $north_pins] north]
  if {[llength $positions] > 0} {
    set middle [um [expr {([lindex $positions 0] + [lindex $positions end]) / 2}]]
    result [expr {abs($middle - $die_width / 2.0) < 1.0}] "north pins centered" \
      [format "center at %.2f um, die center %.2f um" $middle [expr {$die_width / 2.0}]]
  }

  # Check the downstream pins
  set order {}
  foreach pattern $south_pins {
    set buses($pattern) [ordered_terms [list $pattern]]
  }
  for {set port 0} {$port < $partition_count} {incr port} {
    foreach pattern $south_pins {
      set width [expr {[llength $buses($pattern)] / $partition_count}]
      lappend order {*}[lrange $buses($pattern) [expr {$port * $width}] [expr {($port + 1) * $width - 1}]]
    }
  }
  check_pin_row "south pins" $order south

  # Check the port buffers in the strip
  set off 0
  set unbuffered {}
  set astray {}
  set partition_bottom_dbu [ord::microns_to_dbu $partition_bottom]
  set reach [ord::microns_to_dbu $port_buffer_reach]
  foreach term $order {
    set net [$term getNet]
    set buffer NULL
    set partition_pin NULL
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {[[$buffer getMaster] getName] ne $port_buffer_cell} {
        set buffer NULL
      }
    }
    if {$buffer ne "NULL"} {
      foreach iterm [$buffer getITerms] {
        set inner [$iterm getNet]
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] || $inner eq "NULL" || $inner eq $net} {
          continue
        }
        set loads [$inner getITerms]
        if {[llength $loads] == 2 && [llength [$inner getBTerms]] == 0} {
          foreach load $loads {
            if {[[[$load getInst] getMaster] isBlock]} {
              set partition_pin $load
            }
          }
        }
      }
    }
    if {$partition_pin eq "NULL"} {
      lappend unbuffered [$term getName]
      continue
    }
    if {[[$term getBBox] xCenter] != [[$partition_pin getBBox] xCenter]} {
      incr off
    }
    set box [$buffer getBBox]
    if {[$box yMin] < [$die yMin] || [$box yMax] > $partition_bottom_dbu
        || abs(([$box xMin] + [$box xMax]) / 2 - [[$term getBBox] xCenter]) > $reach} {
      lappend astray [$buffer getName]
    }
  }
  result [expr {[llength $unbuffered] == 0 && [llength $astray] == 0}] "port buffers" \
    [format "%d link pins, %d without a lone %s to their partition pin, %d buffers outside the strip or over %.1f um from their pin%s" \
      [llength $order] [llength $unbuffered] $port_buffer_cell [llength $astray] $port_buffer_reach \
      [expr {[llength $unbuffered] ? ", first [lindex $unbuffered 0]" : [llength $astray] ? ", first [lindex $astray 0]" : ""}]]
  result [expr {$off == 0 && [llength $unbuffered] == 0}] "south pins under partitions" \
    "$off pins not right under their partition pin"

  # Check the side pins
  check_pin_row "west pins" [ordered_terms $west_pins] west
  check_pin_row "east pins" [ordered_terms $east_pins] east

  # Check the scan chains. Those of the partitions only pass through the top,
  # and the top's own stay in its flops.
  set chained {}
  result [expr {$scan_chains == $top_chains && $scan_first_chain == $top_first_chain}] "scan settings" \
    "$scan_chains chains from scan_in\[$scan_first_chain\], the target is $top_chains from $top_first_chain"
  for {set index 0} {$index < $top_first_chain + $top_chains} {incr index} {
    lassign [trace_chain $index] status flops blocks end
    if {$status ne "ok"} {
      result 0 "scan chain $index" $flops
      continue
    }
    if {$index < $top_first_chain} {
      set partition [lindex $by_x [expr {$index / $partition_chains}]]
      set expected [list "$partition/scan_in\[[expr {$index % $partition_chains}]\]"]
      result [expr {$end eq "scan_out\[$index\]" && $flops == 0 && $blocks eq $expected}] \
        "scan chain $index" "through $blocks to $end"
    } else {
      result [expr {$end eq "scan_out\[$index\]" && $flops > 0 && [llength $blocks] == 0}] \
        "scan chain $index" "$flops top flops to $end"
    }
  }
  result [expr {[dict size $chained] == [llength $scan_flops]}] "scan cells" \
    "[dict size $chained] of [llength $scan_flops] scan flops on the top's $top_chains chains"
}

# Check that the macros are legal
set die [$block getDieArea]
set grid [$tech getManufacturingGrid]
set hard {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hard $inst
  }
}
set illegal {}
foreach inst $hard {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {!$inside || !$on_grid || !$fixed} {
    lappend illegal "[$inst getName] (inside $inside, on grid $on_grid, fixed $fixed)"
  }
}
for {set i 0} {$i < [llength $hard]} {incr i} {
  set first [[lindex $hard $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $hard]} {incr j} {
    set second [[lindex $hard $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend illegal "[[lindex $hard $i] getName] overlaps [[lindex $hard $j] getName]"
    }
  }
}
result [expr {[llength $hard] > 0 && [llength $illegal] == 0}] "macros legal" \
  "[llength $hard] macros, [llength $illegal] illegal[expr {[llength $illegal] ? ", first [lindex $illegal 0]" : ""}]"

# Check that every supply pin is connected
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {$supply_pins > 0 && [llength $unconnected] == 0}] "supplies" \
  "$supply_pins supply pins, [llength $unconnected] not on a supply net of their kind[expr {[llength $unconnected] ? ", first [lindex $unconnected 0]" : ""}]"

# Sum up and fail on any miss
puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
