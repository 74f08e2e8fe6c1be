# Scan flop swap

# Every DFFHQN of the netlist becomes the SDFH of the same drive, with its
# name, connections and place kept. The scan inputs stay open until the
# chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swap_masters [dict create]
foreach {plain scan} $scan_swap {
    foreach flavour {L SL} {
        dict set swap_masters ${plain}_ASAP7_75t_$flavour [$db findMaster ${scan}_ASAP7_75t_$flavour]
    }
}

set swapped 0
set unswapped [dict create]
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    set master_name [$old_master getName]
    if {![dict exists $swap_masters $master_name]} {
        if {[$old_master isSequential] && ![$old_master isBlock] && ![string match ICG* $master_name]} {
            dict incr unswapped $master_name
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block [dict get $swap_masters $master_name] $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops"
dict for {master count} $unswapped {
    puts "scan swap: $count $master left without a scan twin"
}
