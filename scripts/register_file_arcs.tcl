# Port paths through the register files

# Find the register files and the data ports
set files {}
foreach master $macro_masters {
  set files [concat $files [get_cells -quiet -filter "ref_name == $master" *]]
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
puts "register file arcs: [llength $files] register files, [llength $inputs] data inputs,\
  [llength [all_outputs]] outputs"

# Count the timed paths between a data port and a register-file pin, unconstrained ones too
set pins [get_pins -of_objects $files]
set reached 0
foreach {label ends} [list into [list -from $inputs -to $pins] "out of" [list -from $pins -to [all_outputs]] \
    through [list -from $inputs -through $pins -to [all_outputs]]] {
  set paths [find_timing_paths {*}$ends -path_delay min_max -unconstrained -group_path_count 1000]
  foreach path $paths {
    puts "register file arcs: path $label a register file, [get_full_name [get_property $path startpoint]] to\
      [get_full_name [get_property $path endpoint]]"
  }
  incr reached [llength $paths]
}

# Write the count
set file [open $::env(VIEW_FILE) w]
puts $file "register_file_paths $reached"
close $file
puts "register file arcs: $reached port paths of $design start, end or pass at a register file"
