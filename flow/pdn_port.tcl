# Partition power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Lay rails and straps
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
  add_pdn_stripe -grid core -layer $layer -width $strap_width($layer) \
    -pitch $strap_pitch($layer) -offset $strap_offset($layer) \
    -spacing [expr {$strap_pitch($layer) / 2.0 - $strap_width($layer)}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Strap the macro supply bars
define_pdn_grid -name macros -macro -cells [join $macro_masters |] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset \
  -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Build the grid
pdngen

# Trim the macro landings
# pdngen sizes each landing to the whole 96 nm supply bar, and the top's GDS
# holds the landings without the bars. Each M4-to-M5 via with a taller landing
# is copied with its M4 cut to macro_landing_height about its centre.
set block [ord::get_db_block]
set landing_height [ord::microns_to_dbu $macro_landing_height]
set trimmed [dict create]
foreach via [$block getVias] {
  set bottom [$via getBottomLayer]
  if {[$bottom getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
    continue
  }
  set landing ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $bottom && [$box getDY] > $landing_height} {
      set landing $box
    }
  }
  if {$landing eq ""} {
    continue
  }
  set copy [odb::dbVia_create $block [$via getName]_$landing_height]
  foreach box [$via getBoxes] {
    set low [$box yMin]
    set high [$box yMax]
    if {$box eq $landing} {
      set low [expr {($low + $high - $landing_height) / 2}]
      set high [expr {$low + $landing_height}]
    }
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] $low [$box xMax] $high
  }
  dict set trimmed $via $copy
}

# Place the landings again with the trimmed vias
set placed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || ![dict exists $trimmed [$box getBlockVia]]} {
        continue
      }
      lassign [$box getViaXY] x y
      set type [$box getWireShapeType]
      set copy [dict get $trimmed [$box getBlockVia]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $copy $x $y $type
      incr placed
    }
  }
}
puts "== $placed macro landings trimmed to $macro_landing_height um in [dict size $trimmed] via kinds"

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS
