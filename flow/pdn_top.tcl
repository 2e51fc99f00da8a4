# Top power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Guard the link pin groups in the strip against M5 straps. The guards go
# again once the grid is built, so that the link wires can use those tracks.
set block [ord::get_db_block]
set strip_top $partition_bottom
set south {}
foreach term [$block getBTerms] {
  set box [$term getBBox]
  if {[$box yMin] == 0 && [$term getSigType] eq "SIGNAL"} {
    lappend south [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set groups {}
foreach pin [lsort -real -index 0 $south] {
  lassign $pin x0 x1
  if {[llength $groups] > 0 && $x0 - [lindex $groups end 1] < 2 * $strip_pin_clearance + $strap_width(M5)} {
    lset groups end 1 [expr {max($x1, [lindex $groups end 1])}]
  } else {
    lappend groups [list $x0 $x1]
  }
}
set pin_guards {}
foreach group $groups {
  lassign $group x0 x1
  lappend pin_guards [create_obstruction -layer M5 -region [list [expr {$x0 - $strip_pin_clearance}] 0 \
    [expr {$x1 + $strip_pin_clearance}] $strip_top]]
}
puts "== [llength $south] south pins in [llength $groups] groups kept clear of the M5 straps"

# Lay rails, straps and the mesh
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Lay the strip's M8 pair ahead of the M8 pattern. pdngen drops a strap that
# comes closer to an earlier one than its own set's spacing, so the pair must
# come first, and the pattern's first VSS strap then falls on the pair's.
add_pdn_stripe -grid core -layer M8 -width $strap_width(M8) -pitch $strap_pitch(M8) \
  -offset $strip_offset(M8) -spacing $strip_spacing(M8) -number_of_straps 1 -starts_with POWER
foreach layer {M5 M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $strap_width($layer) \
    -pitch $strap_pitch($layer) -offset $strap_offset($layer) \
    -spacing [expr {$strap_pitch($layer) / 2.0 - $strap_width($layer)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacks from M5 to M8 keep at most eight rows of cuts, because their M6
# landing, as tall as the M8 strap, broke the deck's 0.64 um limit on M6 width.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $cut_pitch(M7) $cut_pitch(M7)] \
  -max_rows $stack_rows(M5)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch(M8) $cut_pitch(M8)]

# Join the partitions' M6 pins to M8 through M7 straps over each partition.
# The core's stacks keep clear of each partition's north edge, where an M8
# strap just above the pins otherwise closes M5 and M6 over them and the
# router shorts the pin wires to the partition's own M6.
# The cut pitches keep the stacked vias apart by the deck's spacing, which
# the default arrays break above M6.
define_pdn_grid -name partitions -macro -cells [join $hard_blocks |] \
  -halo [list 0 0 0 $partition_grid_halo]
add_pdn_stripe -grid partitions -layer M7 -width $strap_width(M7) \
  -pitch $strap_pitch(M7) -offset $strap_offset(M7) \
  -spacing [expr {$strap_pitch(M7) / 2.0 - $strap_width(M7)}]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch [list $cut_pitch(M6) $cut_pitch(M6)]
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch [list $cut_pitch(M7) $cut_pitch(M7)]

# Build the grid
pdngen
foreach guard $pin_guards {
  odb::dbObstruction_destroy $guard
}

# Find the strip's M5 drops of a net, and whether each runs on up
proc strip_drops {net} {
  global block strip_top
  set top [ord::microns_to_dbu $strip_top]
  set drops {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMin] < $top} {
        dict set drops [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] > $top}]
      }
    }
  }
  return $drops
}

# Copy a strip-only drop of a net, with its vias and pads, to another place.
# The rails and the strip's M8 pair run unbroken along the strip, so every via
# of the copy lands on the wires of its net.
proc copy_drop {net from to} {
  global block strip_top
  set top [ord::microns_to_dbu $strip_top]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set shift [expr {$to - $from}]
  foreach source [[$block findNet $net] getSWires] {
    if {$source eq $swire} {
      continue
    }
    foreach box [$source getWires] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {abs($center - $from) > 20 || [$box yMax] > $top} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] eq "M1"} {
          continue
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y [$box getWireShapeType]
      } elseif {[[$box getTechLayer] getName] ne "M2" && [[$box getTechLayer] getName] ne "M1"} {
        odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
          [expr {[$box xMax] + $shift}] [$box yMax] [$box getWireShapeType]
      }
    }
  }
}

# Give every window of the strip between two pin groups a drop of each net.
# The M5 pattern leaves some windows with one net only, and the rails of that
# net then run up to 76 um between drops.
set windows {}
set west 0.0
foreach group $groups {
  lappend windows [list $west [expr {[lindex $group 0] - $strip_pin_clearance}]]
  set west [expr {[lindex $group 1] + $strip_pin_clearance}]
}
lappend windows [list $west [ord::dbu_to_microns [[$block getDieArea] xMax]]]
set added 0
foreach net {VDD VSS} other {VSS VDD} {
  set own [strip_drops $net]
  set source ""
  dict for {x reaches} $own {
    if {!$reaches && $source eq ""} {
      set source $x
    }
  }
  set reach_x {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMax] <= [ord::microns_to_dbu $strip_top]} {
        lappend reach_x [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach window $windows {
    lassign [lmap value $window {ord::microns_to_dbu $value}] x0 x1
    set inside [lsearch -all -inline -integer -not [lmap x [dict keys $own] {expr {$x >= $x0 && $x <= $x1 ? $x : -1}}] -1]
    if {[llength $inside] > 0} {
      continue
    }
    set others [lsearch -all -inline -integer -not [lmap x [dict keys [strip_drops $other]] {expr {$x >= $x0 && $x <= $x1 ? $x : -1}}] -1]
    set spans [list [list $x0 $x1]]
    foreach x [lsort -integer $others] {
      set last [lindex $spans end]
      set spans [lreplace $spans end end [list [lindex $last 0] [expr {$x - $strip_drop_gap}]] \
        [list [expr {$x + $strip_drop_gap}] [lindex $last 1]]]
    }
    set best ""
    foreach span $spans {
      lassign $span s0 s1
      foreach reach $reach_x {
        set s0 [expr {max($s0, [lindex $reach 0] + $strip_drop_gap)}]
        set s1 [expr {min($s1, [lindex $reach 1] - $strip_drop_gap)}]
        if {$s1 > $s0 && ($best eq "" || $s1 - $s0 > [lindex $best 1] - [lindex $best 0])} {
          set best [list $s0 $s1]
        }
        lassign $span s0 s1
      }
    }
    if {$best eq "" || $source eq ""} {
      puts "== no room for a $net drop between [lindex $window 0] and [lindex $window 1] um"
      continue
    }
    set pitch [ord::microns_to_dbu $strip_drop_step]
    set to [expr {$source + round((([lindex $best 0] + [lindex $best 1]) / 2 - $source) / double($pitch)) * $pitch}]
    copy_drop $net $source $to
    incr added
  }
}
puts "== $added drops added to the strip"

# Check the grid

# Clip the M9 straps and their pins to the die
# pdngen ends them 9 nm below the south edge, off the die, where the GDS
# then carries metal outside the outline.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ([$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax])} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {max([$box yMin], [$die yMin])}] \
        [$box xMax] [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      set shapes {}
      set clipped 0
      foreach box [$pin getBoxes] {
        set y0 [expr {max([$box yMin], [$die yMin])}]
        set y1 [expr {min([$box yMax], [$die yMax])}]
        set clipped [expr {$clipped || $y0 != [$box yMin] || $y1 != [$box yMax]}]
        lappend shapes [list [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1]
      }
      if {!$clipped} {
        continue
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $term]
      foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# List the bump sites
# Each rail's rows count down from the north edge, where the top's logic is
# densest, and each site covers its strap under a pad of bump_pad.
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set sites [open [file dirname $::env(STAGE_OUTPUT)]/bump_sites.txt w]
puts $sites "# net layer x_um y_um strap_width_um pad_bottom_um pad_top_um"
foreach net {VDD VSS} shift {0.0 1.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] {
          ord::dbu_to_microns $value
        }]
      }
    }
  }
  set last -1e9
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    if {$x - $last < $bump_pitch - 1e-3 && $x != $last} {
      continue
    }
    set last $x
    set y [expr {$die_top - (0.5 + $shift) * $bump_pitch / 2.0}]
    for {} {$y - $bump_pad / 2.0 >= 0.0} {set y [expr {$y - $bump_pitch}]} {
      if {$y >= $y0 && $y <= $y1} {
        puts $sites [format "%s M9 %.3f %.3f %.3f %.3f %.3f" $net $x $y [expr {$x1 - $x0}] \
          [expr {max($y - $bump_pad / 2.0, $y0)}] [expr {min($y + $bump_pad / 2.0, $y1)}]]
      }
    }
  }
}
close $sites
