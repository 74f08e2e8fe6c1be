# Pins by edge

set block [ord::get_db_block]

# Pins of a release
# A parent has placed release 1.0, so every signal pin goes where that
# release put it, and the placement by edge below is left out.
if {$pin_plan ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $pin_plan r]
    set planned 0
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin plan $pin_plan names $name, which the design does not have"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        # The shape is drawn as planned, since a centre and a size would
        # round a pin of odd height by one unit
        set bpin [odb::dbBPin_create $bterm]
        set box {}
        foreach value [list $x0 $y0 $x1 $y1] {
            lappend box [expr {round($value * $dbu)}]
        }
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
        $bpin setPlacementStatus PLACED
        incr planned
    }
    close $channel
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$planned != $signal_pins} {
        error "pin plan $pin_plan places $planned pins, the design has $signal_pins"
    }
    puts "pins: $planned placed as in $pin_plan"
    return
}

# Clock pin
# clk enters at the middle of the south edge, where its trunk starts.
set die [$block getDieArea]
set die_mid [expr {([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] \
    -location [list $die_mid 0] -force_to_die_boundary

# Sides
set sided [dict create clk bottom]
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            set name [get_full_name $port]
            if {[dict exists $sided $name]} {
                continue
            }
            dict set sided $name $side
            lappend names $name
        }
    }
    puts "pins: [llength $names] on the $side edge"
    set_io_pin_constraint -pin_names $names -region $side:*
}
set loose {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $sided [$bterm getName]]} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    error "pins without a side: [lrange $loose 0 9]"
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_avoidance
