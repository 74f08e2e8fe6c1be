# Clock tree stage

source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [info script]]
file mkdir $reports

read_libraries
read_db $results/3_place.odb
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the 24 macros on a tree of their own, far
# ahead of their bank registers. They are taken off here and hung on the
# register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "macro [$inst getName] has no clock"
    }
    lappend macro_clocks $inst [$net getName]
    $iterm disconnect
}

# Tree
if {![hook clock_tree]} {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size $clock_cluster_size
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks on the register tree
# Each macro gets a buffer of its own beside its clock pin, since the pin
# loads like 25 register clock pins. The buffer's input goes on the net of
# the tree below the macro's old clock net that clocks the macro closest
# to macro_clock_lead ahead of the mean arrival at its bank's registers,
# with 1 ps charged for every 5 um to that net's driver.
proc odb_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc pin_arrival {iterm} {
    set pin [get_pins -quiet [odb_pin_name $iterm]]
    if {$pin eq ""} {
        return ""
    }
    return [get_property $pin arrival_max_rise]
}
proc subtree_nets {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
                    || [string match macro_clock_buffer* [$inst getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found [$out getNet]
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}
proc iterm_xy {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
proc net_source {net} {
    global dbu
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [pin_arrival $iterm] {*}[iterm_xy $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list 0.0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    return ""
}

proc bank_mean {inst} {
    global bank_pattern
    set name [$inst getName]
    regexp -indices $bank_pattern $name match
    set prefix [string range $name 0 [lindex $match 1]]
    set arrivals {}
    foreach cell [get_cells -quiet "${prefix}*"] {
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin ne "" && [get_property $clock_pin is_register_clock]} {
            lappend arrivals [get_property $clock_pin arrival_max_rise]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no registers of bank $prefix"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

# The eight nets with the best estimate are each tried and measured. The
# estimate adds the delay of buffer and wire seen on the last choice.
proc hang_macro {inst buffer root offset} {
    global macro_clock_lead
    set target [expr {[bank_mean $inst] - $macro_clock_lead}]
    set clock_pin [get_pins [odb_pin_name [$inst findITerm clk]]]
    set buffer_input [$buffer findITerm A]
    lassign [iterm_xy $buffer_input] buffer_x buffer_y
    set estimates {}
    foreach net [subtree_nets $root] {
        set source [net_source $net]
        if {$source eq "" || [lindex $source 0] eq ""} {
            continue
        }
        lassign $source arrival x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        lappend estimates [list [expr {abs($arrival + $offset - $target) + $distance / 5.0}] \
            $net $distance $arrival]
    }
    set best ""
    set best_cost 1e30
    foreach estimate [lrange [lsort -real -index 0 $estimates] 0 7] {
        lassign $estimate guess net distance arrival
        $buffer_input connect $net
        estimate_parasitics -placement
        set reached [get_property $clock_pin arrival_max_rise]
        set cost [expr {abs($reached - $target) + $distance / 5.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
            set best_offset [expr {$reached - $arrival}]
        }
    }
    $buffer_input connect $best
    return $best_offset
}

set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
set hung {}
foreach {inst net_name} $macro_clocks {
    set clock_iterm [$inst findITerm clk]
    lassign [iterm_xy $clock_iterm] pin_x pin_y
    set inst_box [$inst getBBox]
    set side [expr {$pin_x < ([$inst_box xMin] + [$inst_box xMax]) / 2.0 / $dbu ? -1 : 1}]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    $buffer setLocation [expr {round(($pin_x + $side * ($macro_halo + 0.5)) * $dbu)}] \
        [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block macro_clock_$index]
    $buffer_net setSigType CLOCK
    [$buffer findITerm Y] connect $buffer_net
    $clock_iterm connect $buffer_net
    [$buffer findITerm A] connect [$block findNet $net_name]
    lappend hung $inst $buffer [$block findNet $net_name]
    incr index
}
global_connect

# Three rounds, since every buffer loads the tree that the others measure
array set offsets {}
foreach round {1 2 3} {
    foreach {inst buffer root} $hung {
        if {![info exists offsets($inst)]} {
            set offsets($inst) 20.0
        }
        set offsets($inst) [hang_macro $inst $buffer $root $offsets($inst)]
    }
}
estimate_parasitics -placement
foreach {inst buffer root} $hung {
    set mean [bank_mean $inst]
    set arrival [get_property [get_pins [odb_pin_name [$inst findITerm clk]]] arrival_max_rise]
    puts [format "macro clock %s: %.1f ps, bank registers %.1f ps, lead %.1f ps" \
        [$inst getName] $arrival $mean [expr {$mean - $arrival}]]
}

# Scan chains by leaf
# The chains are threaded again now that each flop has its leaf of the
# tree, so that neighbours on a chain mostly share their last clock buffer
# and the scan paths need no hold cells.
source $flow_dir/scan_stitch.tcl

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay cells at the input ports
# An input's own path to its port register is one buffer, and the early
# derate on the reference latency against the late one on the register's
# clock takes about 10% of the tree's latency from its hold slack. Where the
# port's registers miss hold and its setup slack has room, the port buffer
# itself becomes the delay cell, in place of a chain of hold buffers behind it.
set port_delay_master [[ord::get_db] findMaster $port_hold_cell]
set port_delays 0
foreach port [get_ports -filter "direction == input"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {![string match input* [$inst getName]]} {
            continue
        }
        set output [get_pins [$inst getName]/Y]
        if {[get_property $output slack_min] < $hold_margin
                && [get_property $output slack_max] > $port_hold_setup_room} {
            $inst swapMaster $port_delay_master
            incr port_delays
        }
    }
}
puts "port delay cells: $port_delays"
estimate_parasitics -placement

# Setup repair at both corners
# Behind the tree only cells are sized and swapped to SLVT, and buffers wait
# for global routes. Hold is left to the repair on global routes too, since
# the skews move with the clock wires and a repair here was half undone there.
allow_fast_cells 1
repair_timing -setup -setup_margin $setup_margin -skip_buffering
allow_fast_cells 0
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_figures cts

write_stage 4_cts
