# Read order of the flat hand-off views

lassign $argv platform output
source flow/settings/mxs_port.tcl

# List each corner's libraries by file name
set libraries {}
foreach corner {slow fast} {
  set pvt [dict get {slow SS fast FF} $corner]
  set names {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_2*.lib*]]
      if {$matches eq ""} {
        puts "read order: FAIL, no $group $vt library at $pvt in $platform/lib/NLDM"
        exit 1
      }
      lappend names [file tail [lindex $matches 0]]
    }
  }
  foreach master $macro_masters {
    lappend names $master.lib
  }
  dict set libraries $corner $names
}

# Write the order
set file [open $output w]
puts $file "# Erinome-MXS flat timing read order

# Set kit to the lib/NLDM folder of the ASAP7 platform, corner to slow or fast and
# mode to func or shift, then source this file in the timer. The kit's extraction
# rules have one RC corner, so both corners read the same parasitics.

set handoff \[file dirname \[file normalize \[info script\]\]\]
set libraries \{"
dict for {corner names} $libraries {
  puts $file "  $corner \{"
  foreach name $names {
    puts $file "    $name"
  }
  puts $file "  \}"
}
puts $file "\}

# Read the corner's libraries
foreach library \[dict get \$libraries \$corner\] \{
  read_liberty \[file join \$kit \$library\]
\}

# Link the whole design
read_verilog \[file join \$handoff erinome_mxs_flat.v\]
link_design erinome_mxs

# Apply the mode's constraints, then the wires
read_sdc \[file join \$handoff constraints erinome_mxs.\$mode.\$corner.sdc\]
read_spef \[file join \$handoff erinome_mxs_flat.spef\]"
close $file
puts "read order: wrote $output"
