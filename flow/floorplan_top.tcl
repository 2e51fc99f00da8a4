# Top floorplan

# Snap the outline to the rows
set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set width [expr {round($die_width / $site_width) * $site_width}]
set height [expr {round($die_height / $row_height) * $row_height}]

# Create rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width [expr {$height - $row_margin}]]
source $platform/openRoad/make_tracks.tcl

# Read the pin track grid
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]] getGridX]
set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

# Snap to a pitch
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Find the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [lindex $hard_blocks 0]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count partitions, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

# Size the keep-out and its gap
set keepout_width [expr {$width / $keepout_width_share}]
set keepout_height [expr {$height / $keepout_height_share}]
set gap [expr {$keepout_width + 2 * $channel_width}]
set row_length [expr {$partition_count * $partition_width \
  + ($partition_count - 2) * $channel_width + $gap}]
set end_margin [expr {($width - $row_length) / 2.0}]
if {$end_margin < 0} {
  error "the partition row is [format %.1f $row_length] um long, over the die width"
}

# Place the partitions in name order from the west. Each lands on the pin track
# pitch, so that its pins meet the top's tracks.
set x $end_margin
set index 0
foreach name $partitions {
  place_macro -macro_name $name -location [list [snap $x $track_pitch] $partition_bottom] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  if {$index == $keepout_after} {
    set x [expr {$x + $partition_width + $gap}]
  } else {
    set x [expr {$x + $partition_width + $channel_width}]
  }
  incr index
}

# Center the keep-out in its gap
set west_box [[$block findInst [lindex $partitions $keepout_after]] getBBox]
set east_box [[$block findInst [lindex $partitions [expr {$keepout_after + 1}]]] getBBox]
set gap_center [expr {([ord::dbu_to_microns [$west_box xMax]] + [ord::dbu_to_microns [$east_box xMin]]) / 2.0}]
set keepout [list [expr {$gap_center - $keepout_width / 2.0}] 0 \
  [expr {$gap_center + $keepout_width / 2.0}] $keepout_height]
puts [format "== partitions %.3f x %.3f um, end margins %.2f um, keep-out %.3f %.3f %.3f %.3f um" \
  $partition_width $partition_height $end_margin {*}$keepout]

# Cut the rows out of the keep-out, so that no tap lands there. The first row
# above it goes too, because its rail would lie on the keep-out's edge.
set keepout_x0 [ord::microns_to_dbu [lindex $keepout 0]]
set keepout_x1 [ord::microns_to_dbu [lindex $keepout 2]]
set keepout_y1 [expr {[ord::microns_to_dbu [lindex $keepout 3]] + [$site getHeight]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set step [$row getSpacing]
  set west_sites [expr {($keepout_x0 - [$box xMin]) / $step}]
  set east_start [expr {[$box xMin] + (($keepout_x1 - [$box xMin] + $step - 1) / $step) * $step}]
  set east_sites [expr {([$box xMax] - $east_start) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_start [lindex $origin 1] \
      $orient HORIZONTAL $east_sites $step
  }
}

# Block the keep-out on every layer
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -region $keepout -layer $layer
}

# Clear the rows on the die edge, whose rails would lie half outside the die.
# The M2 rail there also broke the end-of-line keep-out beside the PLL blockage.
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == 0} {
    odb::dbRow_destroy $row
  }
}

# Insert taps, drop slivers
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo_x -halo_width_y $partition_halo_y -row_min_width $min_row_width

# List ports in bit order
proc ordered_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_name $port]
      set index -1
      regexp {^([^\[]+)(\[(\d+)\])?$} $name -> base - index
      lappend bits [list $name $base [expr {$index eq "" ? -1 : $index}]]
    }
    foreach entry [lsort -dictionary -index 1 [lsort -integer -index 2 $bits]] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

# Center the upstream pins
set names [ordered_ports $north_pins]
set span [expr {([llength $names] - 1) * $pin_pitch}]
set x [expr {$track_origin + [snap [expr {$width / 2.0 - $span / 2.0 - $track_origin}] $track_pitch]}]
set y [expr {$height - [lindex $pin_size 1] / 2.0}]
foreach name $names {
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
  set x [expr {$x + $pin_pitch}]
}

# Count partition port bits
foreach term [$master getMTerms] {
  regexp {^([a-z_]+)} [$term getName] -> base
  dict incr partition_bits $base
}

# Place downstream pins under the partitions
set y [expr {[lindex $pin_size 1] / 2.0}]
foreach name [ordered_ports $south_pins] {
  regexp {^([a-z_]+)(\[(\d+)\])?$} $name -> base - bit
  set bits_per_port [dict get $partition_bits $base]
  if {$bits_per_port == 1} {
    set port $bit
    set inner $base
  } else {
    set port [expr {$bit / $bits_per_port}]
    set inner "$base\[[expr {$bit % $bits_per_port}]\]"
  }
  set inst [$block findInst [lindex $partitions $port]]
  set pin_box [[[$inst findITerm $inner] getMTerm] getBBox]
  set x [expr {[ord::dbu_to_microns [lindex [$inst getLocation] 0]] \
    + [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
}

# Place the side pins by the band
set side_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $side_pin_layer]] getGridY]
set side_origin [ord::dbu_to_microns [lindex $side_tracks 0]]
set side_pitch [ord::dbu_to_microns [expr {[lindex $side_tracks 1] - [lindex $side_tracks 0]}]]
set band_bottom [expr {$partition_bottom + $partition_height}]
set band_center [expr {($band_bottom + $height) / 2.0}]
foreach edge {west east} patterns [list $west_pins $east_pins] {
  set names [ordered_ports $patterns]
  set span [expr {([llength $names] - 1) * $side_pin_pitch}]
  set y [expr {$side_origin + [snap [expr {$band_center - $span / 2.0 - $side_origin}] $side_pitch]}]
  set x [expr {$edge eq "west" ? [lindex $side_pin_size 0] / 2.0 : $width - [lindex $side_pin_size 0] / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $side_pin_layer -location [list $x $y] -pin_size $side_pin_size
    set y [expr {$y + $side_pin_pitch}]
  }
}

# Collect the strip rows and their taps
set strip_top [ord::microns_to_dbu $partition_bottom]
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $strip_top} {
    dict lappend strip_rows [[$row getBBox] yMin] $row
  }
}
set row_bottoms [lsort -integer [dict keys $strip_rows]]
set site_step [$site getWidth]
set used {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= $strip_top} {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_step} {
      dict set used [$box yMin] [expr {$x / $site_step}] 1
    }
  }
}

# Find the free site nearest a place in a strip row
proc free_site {row_bottom x sites} {
  global used strip_rows site_step
  set start [expr {round(double($x) / $site_step)}]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$start + $step}] [expr {$start - $step}]] {
      set inside 0
      foreach row [dict get $strip_rows $row_bottom] {
        set box [$row getBBox]
        if {$candidate * $site_step >= [$box xMin] && ($candidate + $sites) * $site_step <= [$box xMax]} {
          set inside $row
        }
      }
      if {$inside eq "0"} {
        continue
      }
      set free 1
      for {set index $candidate} {$index < $candidate + $sites} {incr index} {
        if {[dict exists $used $row_bottom $index]} {
          set free 0
        }
      }
      if {$free} {
        for {set index $candidate} {$index < $candidate + $sites} {incr index} {
          dict set used $row_bottom $index 1
        }
        return [list [expr {$candidate * $site_step}] [$inside getOrient]]
      }
    }
  }
  error "no free site in the strip row at [ord::dbu_to_microns $row_bottom] um"
}

# Gather the link pins of each partition, west to east
set links {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock] || [[$term getBBox] yMin] != 0} {
    continue
  }
  dict lappend links [[$iterm getInst] getName] [list [[$term getBBox] xCenter] $term $iterm]
}

# Buffer each link pin in the strip right under its partition pin. The rows are
# taken in turn along the pins, so that neighbours stand in different rows, and
# the middle rows of the strip are used.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set buffer_sites [expr {[$buffer_master getWidth] / $site_step}]
set buffer_half [expr {[$buffer_master getWidth] / 2}]
set first_row [expr {([llength $row_bottoms] - $port_buffer_rows) / 2}]
set region [odb::dbRegion_create $block port_strip]
odb::dbBox_create $region 0 0 [ord::microns_to_dbu $width] $strip_top
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region port_strip]
set buffers 0
foreach name $partitions {
  set index 0
  foreach link [lsort -integer -index 0 [dict get $links $name]] {
    lassign $link x term iterm
    set row_bottom [lindex $row_bottoms [expr {$first_row + $index % $port_buffer_rows}]]
    lassign [free_site $row_bottom [expr {$x - $buffer_half}] $buffer_sites] buffer_x orient
    set port_net [$term getNet]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set location [list [ord::dbu_to_microns $buffer_x] [ord::dbu_to_microns $row_bottom]]
    if {[$term getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins $pin -location $location \
        -buffer_name port_buffer -net_name port_link]
    } else {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$port_net getName]] \
        -location $location -buffer_name port_buffer -net_name port_link]
    }
    set inst [$block findInst [get_name $buffer]]
    place_inst -name [$inst getName] -location $location -orientation $orient -status FIRM
    $group addInst $inst
    $inst setDoNotTouch 1
    foreach buffer_pin [$inst getITerms] {
      if {[$buffer_pin isInputSignal] || [$buffer_pin isOutputSignal]} {
        [$buffer_pin getNet] setDoNotTouch 1
      }
    }
    incr index
    incr buffers
  }
}
puts "== $buffers port buffers in [llength $row_bottoms] strip rows, $port_buffer_rows of them used"

# Fence each port station above its slice. Its registers face the partition's
# pins there, which the partition's port budgets assume; left free, the placer
# pulls the end slices' stations toward the merge.
set station_depth 24.0
set station_gap 1.0
set index 0
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  set bottom [expr {[ord::dbu_to_microns [$box yMax]] + $station_gap}]
  set region [odb::dbRegion_create $block station_$index]
  odb::dbBox_create $region [$box xMin] [ord::microns_to_dbu $bottom] \
    [$box xMax] [ord::microns_to_dbu [expr {$bottom + $station_depth}]]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region station_$index]
  set members 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string match "g_station\\\[$index\\\].u_station.*" $plain]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no cells of port station $index"
  }
  puts "== station $index: $members cells fenced above $name"
  incr index
}
