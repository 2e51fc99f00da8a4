# Trial global route

# Route on the gcell grid
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set output_dir [file dirname $::env(STAGE_OUTPUT)]
global_route -allow_congestion -verbose \
  -guide_file $output_dir/route_trial.guide \
  -congestion_report_file $output_dir/route_trial_congestion.rpt

# Find the cuts beside the merge
set block [ord::get_db_block]
set die [$block getDieArea]
set center [expr {([$die xMin] + [$die xMax]) / 2}]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set boxes [lsort -integer -index 0 $boxes]
foreach box $boxes {
  if {[lindex $box 0] <= $center && [lindex $box 1] >= $center} {
    set middle [lsearch -exact $boxes $box]
  }
}
set west_cut [expr {([lindex $boxes [expr {$middle - 1}] 1] + [lindex $boxes $middle 0]) / 2}]
set east_cut [expr {([lindex $boxes $middle 1] + [lindex $boxes [expr {$middle + 1}] 0]) / 2}]
set band_bottom [lindex $boxes $middle 2]
set band_height [ord::dbu_to_microns [expr {[$die yMax] - $band_bottom}]]

# Count crossings by layer
set guides [open $output_dir/route_trial.guide]
while {[gets $guides line] >= 0} {
  if {$line eq "(" || $line eq ")"} {
    continue
  } elseif {[llength $line] == 1} {
    set net $line
  } elseif {[llength $line] == 5} {
    lassign $line x0 y0 x1 y1 layer
    if {$y0 < $band_bottom} {
      continue
    }
    foreach cut {west east} x [list $west_cut $east_cut] {
      if {$x0 < $x && $x1 > $x} {
        dict set crossing $cut $layer $net 1
      }
    }
  }
}
close $guides

# Report crossings against tracks
set tech [[ord::get_db] getTech]
foreach cut {west east} x [list $west_cut $east_cut] {
  set all {}
  foreach layer {M2 M4 M6} {
    set nets {}
    if {[dict exists $crossing $cut $layer]} {
      set nets [dict keys [dict get $crossing $cut $layer]]
    }
    set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
    set tracks [expr {int($band_height / $pitch * (1.0 - $layer_adjustment))}]
    puts [format "== %s cut at x %.1f um: %s %d nets on %d tracks" $cut [ord::dbu_to_microns $x] $layer [llength $nets] $tracks]
    lappend all {*}$nets
  }
  puts [format "== %s cut at x %.1f um: %d nets cross a band of %.1f um" \
    $cut [ord::dbu_to_microns $x] [llength [lsort -unique $all]] $band_height]
}

# Count crowded gcells near the merge
set markers 0
set report [open $output_dir/route_trial_congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([0-9.]+),} $line -> x]} {
    set x [ord::microns_to_dbu $x]
    if {$x > $west_cut && $x < $east_cut} {
      incr markers
    }
  }
}
close $report
puts "== $markers crowded gcells between the cuts around the merge"
