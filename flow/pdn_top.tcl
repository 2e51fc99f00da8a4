# Top power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay rails, straps and the mesh
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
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

# Build and check the grid
pdngen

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
