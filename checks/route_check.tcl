# Landing gate on the routed database: constraints, macros, supplies, wiring,
# router markers and slack. Only markers and slack may be excused, by a row
# of signoff/pending.

source [file join [file dirname [info script]] .. flow settings.tcl]

# Pending rows
set pending {}
if {[file exists signoff/pending]} {
    set channel [open signoff/pending r]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend pending [lindex [split $line] 0]
    }
    close $channel
}

proc listed {key} {
    foreach pattern $::pending {
        if {[string match $pattern $key]} {
            return 1
        }
    }
    return 0
}

set failures 0
proc verdict {key ok text {excusable 0}} {
    if {$ok} {
        puts "PASS  $key  $text"
    } elseif {$excusable && [listed $key]} {
        puts "OPEN  $key  $text (listed in signoff/pending)"
    } else {
        puts "FAIL  $key  $text"
        incr ::failures
    }
}

# The routed database, the ECO's when CHECK_DB names it
set stage [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "5_route"}]
read_libraries
read_db $results/$stage.odb
set block [ord::get_db_block]

# Constraints that match nothing
# The constraints are read again here, and every warning that a name found
# nothing counts.
set ::clock_tree_built 1
with_output_to_variable sdc_log {read_timing}
set unmatched [regexp -all -line {^(Warning|Error).*(not found|matches nothing|no objects)} $sdc_log]
verdict metadata_unit:sdc:unmatched [expr {$unmatched == 0}] "$unmatched constraint warnings for names that match nothing"
set_propagated_clock [all_clocks]

# Unconstrained endpoints
# An input port that drives nothing has no path, so it is no endpoint; the
# address bits that the interface ignores are such ports.
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unconstrained 0
foreach line [split $setup_log "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Warning|There)} $name]} {
        continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        continue
    }
    puts "  $name"
    incr unconstrained
}
verdict metadata_unit:constrained:check_setup [expr {$unconstrained == 0}] "$unconstrained unconstrained or unclocked pins, loops or lost clocks"

# Macros inside the die, on the grid, apart
set die [$block getDieArea]
set grid 1
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "  outside the die: [$inst getName]"
        incr illegal
    }
    if {$orient ni {R0 MY}} {
        puts "  orientation $orient: [$inst getName]"
        incr illegal
    }
    if {![string match FIRM* [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "  not fixed: [$inst getName]"
        incr illegal
    }
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} {
            continue
        }
        set a [$other getBBox]
        if {[$a xMax] > [$box xMin] && [$a xMin] < [$box xMax] && [$a yMax] > [$box yMin] && [$a yMin] < [$box yMax]} {
            puts "  overlap: [$inst getName] [$other getName]"
            incr illegal
        }
    }
}
verdict metadata_unit:macros:legal [expr {$illegal == 0 && [llength $macros] == 24}] "[llength $macros] macros, $illegal faults"

# Supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$loose < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName]"
            }
            incr loose
        }
    }
}
verdict metadata_unit:grid:connected [expr {$loose == 0}] "$loose supply pins on no net"
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    verdict metadata_unit:grid:$net $ok "grid of $net in one piece"
}

# Signal wiring
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
verdict metadata_unit:routing:unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires"
# The trace of wires by metal is the tool layer's, and without it the
# check fails.
set ::wiring_faults ""
if {[hook wiring_check] && [string is integer -strict $::wiring_faults]} {
    verdict metadata_unit:routing:opens [expr {$::wiring_faults == 0}] "$::wiring_faults wiring faults by metal"
} else {
    verdict metadata_unit:routing:opens 0 "no trace of wires by metal in this tool"
}

# Router markers
set markers 0
set report $reports/[dict get {5_route route_drc.rpt 5_1_eco eco_drc.rpt} $stage]
if {![file exists $report]} {
    verdict metadata_unit:routing:router_violations 0 "no router report at $report"
} else {
    set channel [open $report r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    verdict metadata_unit:routing:router_violations [expr {$markers == 0}] "$markers router markers" 1
}

# Slack on extracted parasitics
read_extracted route_check
foreach {corner kind} {slow max fast min} {
    set slack [worst_slack -$kind -corner $corner]
    set check [dict get {max setup min hold} $kind]
    verdict metadata_unit:slack:$check/func/$corner [expr {$slack >= 0}] "worst $check slack [format %.1f $slack] ps at $corner" 1
}

puts "route check: $failures failures"
if {$failures} {
    exit 1
}
