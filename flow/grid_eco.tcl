# Top grid ECO

# Lay 2.0 um stretches, the deck's widest, over the M8 and M9 straps above
# the partitions. The partitions draw about 1 W through the top's grid, and
# at 1.6 um the drop on the straps above them reached 2.4% against the top's
# 2.3%. The stretches are laid on the routed layout, because straps laid at
# 2.0 um in the grid stage moved the global placement and the clock tree of
# the whole top. They end 6 um inside each partition's north edge, and the
# M8 stretches 6 um inside its south edge too, since over the top's station
# and link wires the wider straps slowed the partition ports' paths. No
# signal runs above M7, and the vias keep their cuts.
set block [ord::get_db_block]
set width [ord::microns_to_dbu 2.0]
set narrow [ord::microns_to_dbu 1.6]
set margin [ord::microns_to_dbu 6.0]

# Find the partitions' outlines
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hard_blocks} {
    set box [$inst getBBox]
    lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set top [tcl::mathfunc::max {*}[lmap outline $outlines {lindex $outline 3}]]

# Lay the stretches
foreach net {VDD VSS} {
  set laid(M8) 0
  set laid(M9) 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9" && [$box xMax] - [$box xMin] == $narrow && [$box yMin] < $top - $margin} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        odb::dbSBox_create $swire [$box getTechLayer] [expr {$centre - $width / 2}] [$box yMin] \
          [expr {$centre + $width / 2}] [expr {min([$box yMax], $top - $margin)}] [$box getWireShapeType]
        incr laid(M9)
      } elseif {$layer eq "M8" && [$box yMax] - [$box yMin] == $narrow} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach outline $outlines {
          lassign $outline x0 y0 x1 y1
          set x0 [expr {max([$box xMin], $x0)}]
          set x1 [expr {min([$box xMax], $x1)}]
          if {$centre < $y0 + $margin || $centre > $y1 - $margin || $x1 <= $x0} {
            continue
          }
          odb::dbSBox_create $swire [$box getTechLayer] $x0 [expr {$centre - $width / 2}] $x1 \
            [expr {$centre + $width / 2}] [$box getWireShapeType]
          incr laid(M8)
        }
      }
    }
  }
  puts "== $net: $laid(M8) M8 and $laid(M9) M9 stretches of 2.0 um"
  if {$laid(M8) == 0 || $laid(M9) == 0} {
    error "grid ECO: no $net strap to widen"
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
