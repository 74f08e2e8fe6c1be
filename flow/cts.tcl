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
# the tree below the macro's old clock net that gives the macro the best
# setup, counting its reads into the registers that its outputs reach and
# the paths into its inputs, while hold at its inputs keeps eco_hold_margin.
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

# Data pins of each macro, clock excluded
array set read_pins {}
array set input_pins {}
foreach {inst net_name} $macro_clocks {
    set read_pins($inst) {}
    set input_pins($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend read_pins($inst) [odb_pin_name $iterm]
        } elseif {[$iterm isInputSignal]} {
            lappend input_pins($inst) [odb_pin_name $iterm]
        }
    }
}

proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
        error "no timed path for find_timing_paths $args"
    }
    return [get_property [lindex $paths 0] slack]
}

# Read setup, input setup and input hold of one macro, worst over corners
proc macro_slacks {inst} {
    global read_pins input_pins
    set reads [get_pins $read_pins($inst)]
    set inputs [get_pins $input_pins($inst)]
    return [list [worst_path_slack -from $reads -path_delay max] \
        [worst_path_slack -to $inputs -path_delay max] \
        [worst_path_slack -to $inputs -path_delay min]]
}

# Clock pins of the registers that the macro's reads reach, worst path
# first. Reads into other macros are left out, because their clocks move
# from round to round.
proc capture_clock_pins {inst} {
    global read_pins data_master tag_master
    set clock_pins {}
    foreach path [find_timing_paths -from [get_pins $read_pins($inst)] -path_delay max \
            -corner slow -sort_by_slack -group_path_count 5000 -endpoint_path_count 1] {
        set clock_pin [get_property $path endpoint_clock_pin]
        if {$clock_pin eq ""
                || [get_property [get_cells -of_objects $clock_pin] ref_name] in [list $data_master $tag_master]} {
            continue
        }
        lappend clock_pins $clock_pin
    }
    if {[llength $clock_pins] == 0} {
        error "no register behind [$inst getName]"
    }
    return $clock_pins
}

# Nets of the tree from a register's clock pin up to the root, through
# buffers and clock gates
proc clock_path_nets {clock_pin} {
    set names {}
    set net [get_nets -quiet -of_objects $clock_pin]
    while {$net ne ""} {
        lappend names [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set input ""
        foreach pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
            if {$input eq "" || [get_property $pin lib_pin_name] eq "CLK"} {
                set input $pin
            }
        }
        if {$input eq ""} {
            break
        }
        set net [get_nets -quiet -of_objects $input]
    }
    return $names
}

# Each macro is aimed macro_clock_lead ahead of the clock of the register
# that its worst read reaches. The buffers start on the lowest net above any
# clock gate on that register's clock path, because 24 of them on the root
# net delay the whole tree by about 250 ps. Each later round tries the eight
# nets with the best estimate, which adds the delay of buffer and wire seen
# on the last choice and 1 ps for every 5 um to the net's driver. The first
# of them takes the net that comes closest to the aim, since slacks read
# while other macros still sit on their starting nets mislead. The others
# take the net with the best setup, the worse of read and input setup, among
# those that keep input hold. That slack also counts what the macro and its
# registers lose to OCV below the net where their clocks part, which an aim
# by arrival alone does not see.
proc hang_macro {inst buffer root offset mode} {
    global eco_hold_margin macro_clock_lead
    set clock_pin [get_pins [odb_pin_name [$inst findITerm clk]]]
    set buffer_input [$buffer findITerm A]
    lassign [iterm_xy $buffer_input] buffer_x buffer_y
    set capture [lindex [capture_clock_pins $inst] 0]
    set tree [subtree_nets $root]

    if {$mode eq "leaf"} {
        foreach name [clock_path_nets $capture] {
            foreach net $tree {
                if {[$net getName] eq $name} {
                    $buffer_input connect $net
                    return $offset
                }
            }
        }
        error "no net of the tree above the captures of [$inst getName]"
    }

    set target [expr {[get_property $capture arrival_max_rise] - $macro_clock_lead}]
    set estimates {}
    foreach net $tree {
        set source [net_source $net]
        if {$source eq "" || [lindex $source 0] eq ""} {
            continue
        }
        lassign $source arrival x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        lappend estimates [list [expr {abs($arrival + $offset - $target) + $distance / 5.0}] \
            $net $distance $arrival]
    }

    # Best setup among the nets that keep hold, else the best hold
    set best ""
    set best_score -1e30
    set best_hold -1e30
    set best_meets 0
    foreach estimate [lrange [lsort -real -index 0 $estimates] 0 7] {
        lassign $estimate guess net distance arrival
        $buffer_input connect $net
        estimate_parasitics -placement
        set reached [get_property $clock_pin arrival_max_rise]
        if {$mode eq "aim"} {
            set score [expr {-abs($reached - $target) - $distance / 5.0}]
            set input_hold 0
            set meets 1
        } else {
            lassign [macro_slacks $inst] read_setup input_setup input_hold
            set score [expr {min($read_setup, $input_setup) - $distance / 5.0}]
            set meets [expr {$input_hold >= $eco_hold_margin}]
        }
        if {$meets && (!$best_meets || $score > $best_score)
                || !$best_meets && !$meets && $input_hold > $best_hold} {
            set best $net
            set best_score $score
            set best_hold $input_hold
            set best_meets $meets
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
estimate_parasitics -placement

# Rounds after the start, since every buffer loads the tree that the others
# measure
array set offsets {}
foreach mode {leaf aim slack slack} {
    foreach {inst buffer root} $hung {
        if {![info exists offsets($inst)]} {
            set offsets($inst) 20.0
        }
        set offsets($inst) [hang_macro $inst $buffer $root $offsets($inst) $mode]
    }
    estimate_parasitics -placement
}
foreach {inst buffer root} $hung {
    set arrival [get_property [get_pins [odb_pin_name [$inst findITerm clk]]] arrival_max_rise]
    set captures {}
    foreach pin [capture_clock_pins $inst] {
        lappend captures [get_property $pin arrival_max_rise]
    }
    lassign [macro_slacks $inst] read_setup input_setup input_hold
    puts [format "macro clock %s: %.1f ps, %d capture registers at %.1f to %.1f ps, worst read's at %.1f ps, setup %.1f ps read, %.1f ps input, input hold %.1f ps" \
        [$inst getName] $arrival [llength $captures] [tcl::mathfunc::min {*}$captures] \
        [tcl::mathfunc::max {*}$captures] [lindex $captures 0] $read_setup $input_setup $input_hold]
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
