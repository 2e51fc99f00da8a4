# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
puts "scan swap: [$block getName]"

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: [$block getName] has no scan_en port"
}
set enable_net [$enable_port getNet]

# Swap each DFFHQN for the SDFH of the same drive and threshold. The two masters differ in
# their pins, so a new instance takes over the connections and then the old name.
# The new instance joins the old one's group, or a fenced flop would lose its fence.
set swapped 0
set fenced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
    if {$scan_master eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]; read its LEF"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[$inst getPlacementStatus] ne "NONE"} {
        $scan_inst setOrient [$inst getOrient]
        $scan_inst setLocation {*}[$inst getLocation]
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group addInst $scan_inst
        incr fenced
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
}
puts "scan swap: $swapped flops now take scan, $fenced of them in a group"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name]} {
        error "scan swap: [$inst getName] ($master_name) has no scan twin"
    }
}

# Check that every clock gate opens on scan_en, through buffers at most, so that shifting
# reaches the flops behind it
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $enable_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable_net} {
        error "scan swap: clock gate [$inst getName] does not open on scan_en"
    }
    incr gates
}
puts "scan swap: $gates clock gates open on scan_en"
