# Placed netlist with estimated parasitics

# Read the slow libraries, which the estimate needs for its units only
set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
source flow/settings/$design.tcl
foreach vt $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}

# Write the netlist
source scripts/write_netlist.tcl

# Estimate the wires from the placement
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
puts "estimate parasitics: wrote $::env(NETLIST_SPEF)"
