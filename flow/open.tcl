# Session set-up

# Load the level's settings
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
source flow/settings/$design.tcl
set_thread_count $::env(THREADS)
puts "== $design: [file tail $::env(STAGE_SCRIPT)]"

# Read the corners' libraries
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set pvt [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set matches [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_2*.lib*]]
      read_liberty -corner $corner [lindex $matches 0]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

# Read the design
set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach block $hard_blocks {
    read_lef $::env(BLOCK_VIEWS)/$block.lef
  }
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

# Apply constraints and wire models
read_sdc $::env(LEVEL_SDC)
source $platform/setRC.tcl
foreach {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells

# Report setup and hold at the stage's corners
proc report_stage_timing {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
  report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
}

# Count the router's violations in a check report
# Markers against the M5 blockages over the macro pins are counted apart,
# because the final stage drops those blockages.
proc count_router_violations {file} {
  drt::check_drc -output_file $file
  set report [open $file]
  set entries [lrange [split [string map {"violation type:" \x01} [read $report]] \x01] 1 end]
  close $report
  set blockage [llength [lsearch -all $entries "*obstruction:*"]]
  set violations [expr {[llength $entries] - $blockage}]
  puts "== $violations router violations, and $blockage more against the pin blockages"
  return $violations
}
