# Scan chains by location

# Core flops are cut into core_chains regions of equal count, four columns
# by four rows, and each region is threaded in serpentines of 5 um bands.
# The APB flops form the last chain. scan_in[k] and scan_out[k] serve
# chain k, and scan_en drives every SE pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of each scan flop
# Found by walking the clock net back through buffers, inverters and clock
# gates to its port.
array unset source_of_net
proc clock_source {net} {
    global source_of_net
    set start $net
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[info exists source_of_net($net)]} {
            set source_of_net($start) $source_of_net($net)
            return $source_of_net($net)
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source_of_net($start) [$bterm getName]
                return [$bterm getName]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$driver findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            break
        }
        set net $next
    }
    set source_of_net($start) ""
    return ""
}

set flops [dict create]
foreach clock $scan_clocks {
    dict set flops $clock {}
}
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set clock [expr {$net eq "NULL" ? "" : [clock_source $net]}]
    if {[dict exists $flops $clock]} {
        dict lappend flops $clock $inst
    } else {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked] > 0} {
    error "scan flops on no known clock: [llength $unclocked], as [lindex $unclocked 0]"
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Equal shares of a list, in order
proc shares {items count} {
    set result {}
    set total [llength $items]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend result [lrange $items $first $last]
    }
    return $result
}

# Serpentine order of one region
# Flops behind one clock gate, or on the free clock, follow each other, and
# the groups follow their centres. A link between gated branches sees their
# skew and would need hold buffers; one inside a branch does not.
proc snake {keyed} {
    set ordered {}
    foreach item $keyed {
        lassign $item x y
        set band [expr {int(floor($y / 5.0))}]
        lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] [lindex $item 2]]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered {lindex $item 2}]
}
proc serpentine {insts} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $net]
    }
    set result {}
    foreach net [snake $centres] {
        set keyed [lmap inst [dict get $groups $net] {list {*}[centre $inst] $inst}]
        lappend result {*}[snake $keyed]
    }
    return $result
}

proc by_x {insts} {
    set keyed [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]
    return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}
proc by_y {insts} {
    set keyed [lmap inst $insts {list [lindex [centre $inst] 1] $inst}]
    return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

set columns [expr {int(sqrt($core_chains))}]
set rows_per_column [expr {$core_chains / $columns}]
set chains {}
foreach column [shares [by_x [dict get $flops [lindex $scan_clocks 0]]] $columns] {
    foreach region [shares [by_y $column] $rows_per_column] {
        lappend chains [serpentine $region]
    }
}
lappend chains [serpentine [dict get $flops [lindex $scan_clocks 1]]]

# Chain ends
# A chain must not end on a synchronizer stage, whose output would then
# reach scan_out, so the last synchronizer flop trades places with the
# nearest ordinary flop before it.
proc is_synchronizer {inst} {
    global synchronizer_pattern
    foreach pattern $synchronizer_pattern {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    if {[is_synchronizer [lindex $chain $last]]} {
        for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
            if {![is_synchronizer [lindex $chain $k]]} {
                set plain [lindex $chain $k]
                set chain [lreplace $chain $k $k]
                lappend chain $plain
                break
            }
        }
        if {[is_synchronizer [lindex $chain end]]} {
            error "scan chain [llength $ordered] holds only synchronizer flops"
        }
    }
    lappend ordered $chain
}

# Scan outputs
# The netlist ties every scan_out low; the tie and any buffer behind it are
# removed once nothing else reads them.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}
proc drop_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads > 0} {
            return
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIELO|TIEHI|BUF)} $master]} {
            return
        }
        set input "NULL"
        if {[string match BUF* $master]} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Port buffers
# Once the ports have buffers, as when the chains are stitched again behind
# the clock tree, a chain starts behind its scan_in buffer and ends at the
# input of its scan_out buffer.
proc port_buffer {net direction} {
    set found ""
    foreach iterm [$net getITerms] {
        if {$direction eq "in" && [$iterm isInputSignal] && $found eq ""} {
            set found $iterm
        } elseif {$direction eq "in" && [$iterm isInputSignal]} {
            return ""
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
            set found $iterm
        }
    }
    if {$found eq "" || ![regexp {^(BUF|HB)} [[[$found getInst] getMaster] getName]]} {
        return ""
    }
    return [$found getInst]
}

set scan_enable [port_net scan_en]
set index 0
foreach chain $ordered {
    set previous [port_net "scan_in\[$index\]"]
    set buffer [port_buffer $previous in]
    if {$buffer ne ""} {
        set previous [[$buffer findITerm Y] getNet]
    }
    foreach inst $chain {
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            [$inst findITerm SE] connect $scan_enable
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    set buffer [expr {$tied eq "NULL" ? "" : [port_buffer $tied out]}]
    if {$buffer ne ""} {
        [$buffer findITerm A] connect $previous
    } else {
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL"} {
            drop_dead_driver $tied
        }
    }
    puts [format "scan chain %d: %d flops, last %s" $index [llength $chain] [[lindex $chain end] getName]]
    incr index
}
