# Synthesis of one level

# Read the command line
set top ""
set out_dir ""
set sdc_file ""
set parameters {}
set boxes {}
set box_libs {}
set sources {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -top       { set top [lindex $argv [incr index]] }
        -out       { set out_dir [lindex $argv [incr index]] }
        -sdc       { set sdc_file [lindex $argv [incr index]] }
        -parameter { lappend parameters [lindex $argv [incr index]] }
        -blackbox  { lappend boxes [lindex $argv [incr index]] }
        -box_lib   { lappend box_libs [lindex $argv [incr index]] }
        default    { lappend sources $word }
    }
}
if {$top eq "" || $out_dir eq "" || $sdc_file eq "" || ![llength $sources]} {
    error "usage: synth.tcl -top MODULE -out DIR -sdc FILE \[-parameter NAME=VALUE\] \[-blackbox MODULE\] \[-box_lib FILE\] SOURCES"
}
file mkdir $out_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
puts "synthesis: $top into $out_dir on $threads threads"

# Read the slow corner, LVT first
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Read the hardened views and the register files last, since the first library sets the units
foreach lib $box_libs {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib

# Bar flops that have no scan twin, the scan flops that layout swaps in, latches and the
# cells the platform keeps away from the router. The flops must all be DFFHQN so that scan
# can swap them for SDFH.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Price SLVT leakage as area, so that SLVT goes only where timing needs it and most of the
# specification's 35% of cells is left to layout repair. Time paths 5% longer than the
# constraints do, to leave room for placement.
set_layout_estimate -figures {leak_price 0.2 derate 0.05}

# Keep every register under its source name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leave clock gating to the RTL, which gates every wide register. Gates inferred on the
# small registers saved 8% of the partition's cells, but their enables are due a tree branch
# early and put the clock out of reach.
set_clock_gating -off

# Read the RTL
set rtl_options {}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$sources
link_design

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $clock_gates] instantiated clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Read the constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv

# Report
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 10 > $out_dir/synth_paths.txt

# Count cells by kind
set total 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macros 0
set slvt 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {[string is double -strict $cell_area]} {
        set area [expr {$area + $cell_area}]
    }
    incr total
    if {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match TIE* $name]} {
        incr ties
    } elseif {[string match DFF* $name]} {
        incr flops
    } elseif {[string match ICG* $name]} {
        incr gates
    } elseif {[get_property $cell is_macro] || [string match fakeregfile* $name]} {
        incr macros
    }
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set logic [expr {$total - $buffers - $ties}]

# Take the slack of the layout estimate, which buffers the wide nets that the ideal timing
# leaves bare
set estimate_file [open $out_dir/synth_estimate.txt]
set estimate [read $estimate_file]
close $estimate_file
set slacks [regexp -all -inline {slack (-?[0-9.]+)} $estimate]
set slack [tcl::mathfunc::min {*}[lmap {match value} $slacks {set value}]]
set ideal_slack [worst_slack -max]

# Write the counts
set counts [open $out_dir/synth_counts.txt w]
puts $counts [format "%-24s %s" level $top]
puts $counts [format "%-24s %s" parameters [expr {[llength $parameters] ? [join $parameters] : "default"}]]
puts $counts [format "%-24s %d" cells $total]
puts $counts [format "%-24s %d" "cells without buffers" $logic]
puts $counts [format "%-24s %d" buffers $buffers]
puts $counts [format "%-24s %d" ties $ties]
puts $counts [format "%-24s %d" flops $flops]
puts $counts [format "%-24s %d" "clock gates" $gates]
puts $counts [format "%-24s %d" "macros and blocks" $macros]
puts $counts [format "%-24s %.1f%%" "SLVT share" [expr {100.0 * $slvt / max($total, 1)}]]
puts $counts [format "%-24s %.1f" "area (um2)" $area]
puts $counts [format "%-24s %.1f" "slack, estimate (ps)" $slack]
puts $counts [format "%-24s %.1f" "slack, ideal (ps)" $ideal_slack]
close $counts
puts "synthesis: $top has $total cells, $logic without buffers and ties, $flops flops, worst slack $slack ps"
