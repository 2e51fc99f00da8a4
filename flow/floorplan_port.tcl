# Partition floorplan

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
  -core_area [list 0 $row_margin $width [expr {$height - $row_margin}]]
source $platform/openRoad/make_tracks.tcl

# Read the pin track grid
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $pin_layer]] getGridX]
set track_origin [ord::dbu_to_microns [lindex $tracks 0]]
set track_pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

# Snap down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find the macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set egress [macros_of $egress_master]
set reorder [macros_of $reorder_master]
if {[llength $egress] != 6 || [llength $reorder] != 6} {
  error "expected six macros of each kind, found [llength $egress] and [llength $reorder]"
}

# Work out the columns
set macro_width [ord::dbu_to_microns [[[$block findInst [lindex $egress 0]] getMaster] getWidth]]
set channel [snap [expr {($width - 4 * $macro_width - $middle_gap) / 2.0}] $site_width]
set column_x [list 0.0]
lappend column_x [snap [expr {$macro_width + $channel}] $site_width]
lappend column_x [snap [expr {[lindex $column_x 1] + $macro_width + $middle_gap}] $site_width]
lappend column_x [snap [expr {[lindex $column_x 2] + $macro_width + $channel}] $site_width]
if {[lindex $column_x 3] + $macro_width > $width} {
  error "macro columns do not fit in $width um"
}
puts "== channel $channel um, columns at $column_x"

# Place each column bottom up, the western one of each pair flipped to face the logic.
# The macros stack on a 2.16 um grid, a multiple of both the row height and the
# M4 pitch, so that their pins stay on the M4 tracks.
set vertical_pitch [expr {$row_height * 8}]
set column_top {}
foreach {column macros orientation} [list \
    0 [lrange $egress 0 2] MY 1 [lrange $egress 3 5] R0 \
    2 [lrange $reorder 0 2] MY 3 [lrange $reorder 3 5] R0] {
  set y $macro_base
  foreach name $macros {
    set inst [$block findInst $name]
    set macro_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    place_macro -macro_name $name -location [list [lindex $column_x $column] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set top [expr {$y + $macro_height}]
    set y [expr {ceil(($top + $macro_stack_gap) / $vertical_pitch - 1e-6) * $vertical_pitch}]
  }
  lappend column_top $top
}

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

# Place a centered row of pins
proc place_pin_row {names center y} {
  global pin_layer pin_pitch pin_size track_origin track_pitch
  set span [expr {([llength $names] - 1) * $pin_pitch}]
  set x [expr {$track_origin + [snap [expr {$center - $span / 2.0 - $track_origin}] $track_pitch]}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    set x [expr {$x + $pin_pitch}]
  }
}

# Place the pins by their logic
set egress_center [expr {($macro_width + [lindex $column_x 1]) / 2.0}]
set reorder_center [expr {([lindex $column_x 2] + $macro_width + [lindex $column_x 3]) / 2.0}]
set south_y [expr {[lindex $pin_size 1] / 2.0}]
set north_y [expr {$height - [lindex $pin_size 1] / 2.0}]
place_pin_row [ordered_ports $south_request_pins] $egress_center $south_y
place_pin_row [ordered_ports $south_response_pins] $reorder_center $south_y
place_pin_row [ordered_ports $north_request_pins] $egress_center $north_y
place_pin_row [ordered_ports $north_control_pins] [expr {$width / 2.0}] $north_y
place_pin_row [ordered_ports $north_response_pins] $reorder_center $north_y

# Insert taps, drop slivers
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y -row_min_width $min_row_width

# Reserve room for hold buffers
set cap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set strip_offset [expr {$macro_halo + 2 * $cap_width}]
foreach column {0 1 2 3} edge {east west east west} {
  set x [lindex $column_x $column]
  set top [lindex $column_top $column]
  if {$edge eq "east"} {
    set x0 [expr {$x + $macro_width + $strip_offset}]
  } else {
    set x0 [expr {$x - $strip_offset - $hold_strip_width}]
  }
  create_blockage -region [list $x0 $macro_base [expr {$x0 + $hold_strip_width}] $top] \
    -max_density $hold_strip_density
}
