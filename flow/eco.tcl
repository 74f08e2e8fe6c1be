# Timing ECO on the routed database

source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

read_libraries
read_db $results/5_route.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Timing on extracted wires
read_extracted eco_before
report_figures eco_before

# Repair and reroute
# A repair of the tool layer that reroutes and extracts round by round
# takes the place of the plain steps.
if {![hook routed_repair]} {
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [llength [$net getITerms]]
    }

    global_route -start_incremental
    allow_fast_cells 1
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    allow_fast_cells 0
    repair_hold $eco_hold_margin
    detailed_placement
    check_placement -verbose
    global_connect

    # A net keeps its wires only if none of its cells was added, resized or
    # moved and its pins are those it had, so the router takes up exactly
    # the nets that the repair touched.
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: [dict size $changed] nets to route again"
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

    detailed_route -output_drc $reports/eco_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1]
    check_antennas -report_file $reports/antenna_eco.rpt
}

write_stage 5_1_eco

# Timing after the ECO
read_extracted 5_1_eco
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures eco_after
