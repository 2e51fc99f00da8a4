# Netlist from a layout checkpoint

# Read the libraries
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
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}

# Read the layout
puts "write netlist: $design from $::env(NETLIST_DEF)"
read_def $::env(NETLIST_DEF)

# Write it without the cells that have no signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern [concat $filler_masters $tap_master] {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_FILE)
puts "write netlist: wrote $::env(NETLIST_FILE)"
