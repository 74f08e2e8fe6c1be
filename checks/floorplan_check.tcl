# Floorplan and scan check of a layout DEF against the flow's settings

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set failures 0
set section_start 0

# A section passes only if it found no fault since the last one ended.
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    global failures section_start
    puts "[expr {$failures == $section_start ? "pass" : "done"}] $message"
    set section_start $failures
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($height / $width - $aspect) > 0.01 * $aspect} {
    fail [format "outline %.3f x %.3f um is not %.3f tall to wide" $width $height $aspect]
}
pass [format "outline %.3f x %.3f um" $width $height]

# Utilization
# Before the freeze the floorplan must reach the setting within half a
# point. Once the outline is frozen the die must be that outline instead,
# because an RTL change after the freeze moves the utilization and not the
# outline. After placement the figure is reported.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set taken 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set taken [expr {$taken + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set used [expr {100 * $taken / $core_area}]
if {$stage eq "floorplan"} {
    if {[llength $outline] == 2} {
        lassign $outline frozen_width frozen_height
        if {abs($width - $frozen_width) > 0.0005 || abs($height - $frozen_height) > 0.0005} {
            fail [format "outline %.3f x %.3f um is not the frozen %.3f x %.3f um" \
                $width $height $frozen_width $frozen_height]
        }
    } elseif {abs($used - 100 * $utilization) > 0.5} {
        fail [format "utilization %.2f%% against %.0f%%" $used [expr {100 * $utilization}]]
    }
}
pass [format "utilization %.2f%% on the %s DEF, the outline frozen at %.0f%%" $used $stage [expr {100 * $utilization}]]

# Keep-out
set half [expr {$keepout_size / 2}]
set centre_x [expr {$width * $keepout_x}]
set centre_y [expr {$height * $keepout_y}]
set kx0 [expr {round(($centre_x - $half) * $dbu)}]
set ky0 [expr {round(($centre_y - $half) * $dbu)}]
set kx1 [expr {round(($centre_x + $half) * $dbu)}]
set ky1 [expr {round(($centre_y + $half) * $dbu)}]
# The floorplan snaps the centre to the row and site grid.
set slack [expr {round(0.3 * $dbu)}]
proc covers {box} {
    global kx0 ky0 kx1 ky1 slack
    return [expr {[$box xMin] <= $kx0 + $slack && [$box yMin] <= $ky0 + $slack
        && [$box xMax] >= $kx1 - $slack && [$box yMax] >= $ky1 - $slack}]
}
set blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft] && [covers [$blockage getBBox]]} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no hard placement blockage covers the keep-out"
}
set obstructed [dict create]
foreach obstruction [$block getObstructions] {
    if {[covers [$obstruction getBBox]]} {
        dict set obstructed [[[$obstruction getBBox] getTechLayer] getName] 1
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $obstructed [$layer getName]]} {
        fail "keep-out is not blocked on [$layer getName]"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] [expr {$kx0 + 1}] [expr {$ky0 + 1}] [expr {$kx1 - 1}] [expr {$ky1 - 1}]]} {
        fail "[$inst getName] lies in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
        fail "row [$row getName] crosses the keep-out"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlaps $wire $kx0 $ky0 $kx1 $ky1]} {
                fail "[$net getName] grid shape on [[$wire getTechLayer] getName] in the keep-out"
                break
            }
        }
    }
}
pass [format "keep-out %.1f x %.1f um at (%.2f, %.2f) checked" $keepout_size $keepout_size $centre_x $centre_y]

# Pins
# Each port lies on its edge, on a layer of that edge's direction, at or
# under the top signal layer.
set top_level [[$tech findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set side_of [dict create]
foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![dict exists $side_of [$bterm getName]] && [string match $pattern [$bterm getName]]} {
                dict set side_of [$bterm getName] $side
            }
        }
    }
}
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $side_of $name]} {
        fail "port $name has no side in the settings"
        continue
    }
    set side [dict get $side_of $name]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $pins {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set edge_layers [expr {$side in {left right} ? $pin_layers_horizontal : $pin_layers_vertical}]
            if {[lsearch $edge_layers [$layer getName]] < 0 || [$layer getRoutingLevel] > $top_level} {
                fail "port $name is on [$layer getName] at the $side edge"
            }
            set on_edge [switch $side {
                left {expr {[$box xMin] == [$die xMin]}}
                right {expr {[$box xMax] == [$die xMax]}}
                top {expr {[$box yMax] == [$die yMax]}}
                bottom {expr {[$box yMin] == [$die yMin]}}
            }]
            if {!$on_edge} {
                fail "port $name is not on the $side edge"
            }
            if {$name eq "clk" && abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $width / 2) > 2.0} {
                fail "clk is not at the middle of the bottom edge"
            }
        }
    }
    incr pin_count
}
pass "$pin_count ports checked against their edges"

# Macros
# R0 or MY only, the data arrays of a bank stacked, and the pins of every
# array facing its bank's channel.
set north_count 0
array unset data_arrays
array unset tag_arrays
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "macro $name is placed $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed"
    }
    if {![regexp $bank_pattern $name -> bank]} {
        fail "macro $name names no bank"
        continue
    }
    if {[$master getName] eq $data_master} {
        lappend data_arrays($bank) $inst
    } else {
        lappend tag_arrays($bank) $inst
    }
}
set banks [lsort -integer [array names tag_arrays]]
set tiles_per_row [expr {[llength $banks] / 2}]
foreach bank $banks {
    if {![info exists data_arrays($bank)] || [llength $data_arrays($bank)] != 2 || [llength $tag_arrays($bank)] != 1} {
        fail "bank $bank does not hold two data arrays and one tag array"
        continue
    }
    lassign $data_arrays($bank) first second
    set tag $tag_arrays($bank)
    set data_box [$first getBBox]
    if {[$first getOrient] ne [$second getOrient] || [[$second getBBox] xMin] != [$data_box xMin]} {
        fail "bank $bank data arrays are not stacked alike"
    }
    set tag_box [$tag getBBox]
    if {[$data_box xMax] <= [$tag_box xMin]} {
        set expected {MY R0}
        set gap [um [expr {[$tag_box xMin] - [$data_box xMax]}]]
    } else {
        set expected {R0 MY}
        set gap [um [expr {[$data_box xMin] - [$tag_box xMax]}]]
    }
    if {[list [$first getOrient] [$tag getOrient]] ne $expected} {
        fail "bank $bank pins do not face its channel (data [$first getOrient], tag [$tag getOrient])"
    }
    if {$gap < $tile_channel} {
        fail [format "bank %d channel is %.2f um" $bank $gap]
    }
    set north [expr {[um [$data_box yMin]] > $height / 2}]
    if {$north != ($bank < $tiles_per_row)} {
        fail "bank $bank is in the wrong row"
    }
}
for {set bank 1} {$bank < [llength $banks]} {incr bank} {
    if {$bank % $tiles_per_row == 0} {
        continue
    }
    set left [$tag_arrays([expr {$bank - 1}]) getBBox]
    set right [$tag_arrays($bank) getBBox]
    if {[$left xMin] >= [$right xMin]} {
        fail "banks [expr {$bank - 1}] and $bank are out of order in their row"
    }
}
pass "[llength $banks] bank tiles checked"

# Routing layers
foreach {kind range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > 7 || [[$tech findLayer $low] getRoutingLevel] < 1} {
        fail "$kind layers $range leave M1 to M7"
    }
}
pass "routing layers $signal_layers, clocks $clock_layers"

# Scan chains
# Each chain is walked back from its scan_out port along SI pins, through
# any buffers and inverters that repair put in, to its scan_in port.
if {$stage eq "placed"} {
    proc source_of {net} {
        for {set depth 0} {$depth < 64} {incr depth} {
            if {$net eq "NULL"} {
                return ""
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            set next ""
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    return [list flop $inst]
                } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    set next [[$inst findITerm A] getNet]
                } elseif {[string match ICG* $master]} {
                    set next [[$inst findITerm CLK] getNet]
                } else {
                    return [list cell $inst]
                }
            }
            set net $next
        }
        return ""
    }

    set scan_flops [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set scan_flops [$inst getName] 0
            lassign [source_of [[$inst findITerm SE] getNet]] kind what
            if {$kind ne "port" || $what ne "scan_en"} {
                fail "flop [$inst getName] has its SE off scan_en"
            }
        } elseif {[regexp {^DFFHQN} $master]} {
            fail "flop [$inst getName] was not swapped for a scan flop"
        }
    }
    set chain_count [expr {$core_chains + 1}]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set clock [lindex $scan_clocks [expr {$chain < $core_chains ? 0 : 1}]]
        set found [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        set length 0
        set first 1
        while {[lindex $found 0] eq "flop" && $length <= [dict size $scan_flops]} {
            set flop [lindex $found 1]
            set name [$flop getName]
            if {$first} {
                foreach pattern $synchronizer_pattern {
                    if {[string match $pattern $name]} {
                        fail "chain $chain ends on the synchronizer flop $name"
                    }
                }
                set first 0
            }
            if {[dict get $scan_flops $name]} {
                fail "flop $name is on two chains"
                break
            }
            dict set scan_flops $name 1
            lassign [source_of [[$flop findITerm CLK] getNet]] kind port
            if {$kind ne "port" || $port ne $clock} {
                fail "chain $chain holds $name, which is not clocked by $clock"
            }
            incr length
            set found [source_of [[$flop findITerm SI] getNet]]
        }
        if {$found ne [list port "scan_in\[$chain\]"]} {
            fail "chain $chain does not start at scan_in\[$chain\] ($length flops back from scan_out, then $found)"
        }
        lappend lengths $length
    }
    set off 0
    dict for {name chained} $scan_flops {
        if {!$chained} {
            incr off
        }
    }
    if {$off > 0} {
        fail "$off scan flops are on no chain"
    }
    set core_lengths [lrange $lengths 0 end-1]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
        fail "core chains are uneven: $core_lengths"
    }
    pass "scan chains of $lengths flops"
}

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
