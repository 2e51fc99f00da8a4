# Scan chain stitch

set block [ord::get_db_block]
puts "scan stitch: [$block getName]"

# First stages of mxs_sync, which also serves the reset synchronizer
set first_stage_patterns {*sync_stage1*}

# Return the net on a pin, made if the pin has none
proc scan_pin_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [regsub -all {[^A-Za-z0-9_]} "scan_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Return the net on a port, made if the port has none
proc scan_port_net {block port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$port getName]]
        $port connect $net
    }
    return $net
}

# Return the driver of a net, or NULL
proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Put an output port on a new net, and remove the tie and buffers that only served its old one
proc scan_drive_port {block port net} {
    set old [$port getNet]
    $port disconnect
    $port connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
        set driver [scan_net_driver $old]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $old
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            break
        }
        set input [expr {[string match BUF* $master] ? [[$inst findITerm A] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        set old $input
    }
}

# Collect the scan flops, a synchronizer's two stages as one unit so that its first stage feeds
# nothing but its second stage, and never ends a chain
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "scan stitch: [$inst getName] is stitched already"
    }
    set name [$inst getName]
    set first 0
    foreach pattern $first_stage_patterns {
        if {[string match $pattern $name]} {
            set first 1
        }
    }
    if {$first} {
        lappend first_stages $inst
    } else {
        dict set flops $name $inst
    }
}

# Pair each first stage with the flop its output reaches through inverters and buffers
set units {}
foreach inst $first_stages {
    set net [[$inst findITerm QN] getNet]
    set second ""
    while {$net ne "NULL" && $second eq ""} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set reader [$iterm getInst]
            set master [[$reader getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                set second $reader
            } elseif {[regexp {^(INV|BUF)} $master]} {
                set next [[$reader findITerm Y] getNet]
            }
        }
        set net $next
    }
    if {$second eq "" || ![dict exists $flops [$second getName]]} {
        error "scan stitch: no second stage found after [$inst getName]"
    }
    dict unset flops [$second getName]
    lassign [$inst getLocation] x y
    lappend units [list $x $y [list $inst $second]]
}
dict for {name inst} $flops {
    lassign [$inst getLocation] x y
    lappend units [list $x $y [list $inst]]
}
set flop_count [expr {[dict size $flops] + 2 * [llength $first_stages]}]
puts "scan stitch: $flop_count scan flops, [llength $first_stages] synchronizers kept in order"

# Pass the chains of hardened blocks through the matching ports, in the order of their names
set chain_index 0
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm "scan_in\[0\]"] ne "NULL"} {
        lappend blocks [list [$inst getName] $inst]
    }
}
foreach entry [lsort -dictionary -index 0 $blocks] {
    set inst [lindex $entry 1]
    set master [$inst getMaster]
    for {set chain 0} {[$master findMTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set in_port [$block findBTerm "scan_in\[$chain_index\]"]
        set out_port [$block findBTerm "scan_out\[$chain_index\]"]
        set in_pin [$inst findITerm "scan_in\[$chain\]"]
        set in_net [scan_port_net $block $in_port]
        if {[$in_pin getNet] ne $in_net} {
            if {[$in_pin getNet] ne "NULL"} {
                $in_pin disconnect
            }
            $in_pin connect $in_net
        }
        scan_drive_port $block $out_port [scan_pin_net $block [$inst findITerm "scan_out\[$chain\]"]]
        puts "scan stitch: chain $chain_index passes through [$inst getName] chain $chain"
        incr chain_index
    }
}

# Take the remaining scan ports for this level's own chains
set own_chains {}
while {[$block findBTerm "scan_in\[$chain_index\]"] ne "NULL"} {
    lappend own_chains $chain_index
    incr chain_index
}
set chain_count [llength $own_chains]
if {!$chain_count} {
    error "scan stitch: no scan ports left for the flops of [$block getName]"
}

# Cut the flops into groups of equal length along the longer side of their spread
set xs [lmap unit $units {lindex $unit 0}]
set ys [lmap unit $units {lindex $unit 1}]
set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
set axis [expr {$width >= $height ? 0 : 1}]
set sorted [lsort -integer -index $axis $units]
set groups {}
set group {}
set taken 0
set chain 0
foreach unit $sorted {
    set goal [expr {($chain + 1) * $flop_count / $chain_count}]
    if {$taken >= $goal && $chain < $chain_count - 1} {
        lappend groups $group
        set group {}
        incr chain
    }
    lappend group $unit
    incr taken [llength [lindex $unit 2]]
}
lappend groups $group

# Order each group as a serpentine of rows, with the row height that gives the least wire
set units_per_micron [$block getDbUnitsPerMicron]
set row_floor [expr {0.27 * $units_per_micron}]
foreach group $groups own $own_chains {
    set xs [lmap unit $group {lindex $unit 0}]
    set ys [lmap unit $group {lindex $unit 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $left)) * max(1.0, ([tcl::mathfunc::max {*}$ys] - $bottom))}]
    set row_height [expr {max($row_floor, sqrt(2.0 * $area / [llength $group]))}]
    set keyed {}
    foreach unit $group {
        lassign $unit x y
        set row [expr {int(($y - $bottom) / $row_height)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set ordered [lmap entry $keyed {lindex $entry 2}]

    # Start at the end nearer the scan input pin, if the pin is placed
    set in_port [$block findBTerm "scan_in\[$own\]"]
    set out_port [$block findBTerm "scan_out\[$own\]"]
    foreach pin [$in_port getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set box [$pin getBBox]
            set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [lindex $ordered 0] head_x head_y
            lassign [lindex $ordered end] tail_x tail_y
            if {abs($tail_x - $pin_x) + abs($tail_y - $pin_y) < abs($head_x - $pin_x) + abs($head_y - $pin_y)} {
                set ordered [lreverse $ordered]
            }
        }
    }

    # Stitch from scan_in through each flop's QN to scan_out
    set source [scan_port_net $block $in_port]
    set length 0
    foreach unit $ordered {
        foreach inst [lindex $unit 2] {
            [$inst findITerm SI] connect $source
            set source [scan_pin_net $block [$inst findITerm QN]]
            incr length
        }
    }
    scan_drive_port $block $out_port $source
    puts "scan stitch: chain $own holds $length flops"
}
