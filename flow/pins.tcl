# Pins by edge

set block [ord::get_db_block]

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
