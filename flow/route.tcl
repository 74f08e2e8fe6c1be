# Routing stage

source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

read_libraries
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow from a congestion report
proc report_overflow {stage path} {
    set tracks 0
    set edges 0
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {congestion:([0-9]+)} $line -> count]} {
            incr tracks $count
            incr edges
        }
    }
    close $channel
    puts "figures $stage: overflow $tracks tracks on $edges gcell edges"
}

# Global route
global_route -congestion_report_file $reports/congestion.rpt -verbose
report_overflow global_route $reports/congestion.rpt

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
allow_fast_cells 1
repair_timing -setup -setup_margin $setup_margin
allow_fast_cells 0
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
report_overflow repaired_global_route $reports/congestion_repaired.rpt

# Full reroute after repair
# The incremental update left single tracks of overflow on scattered edges
# at a third of the die's capacity, so a full route with a fixed count of
# rounds follows it. Its report file may be missing when nothing overflows,
# so the figure is read from the router's own total.
set reroute_rounds 100
with_output_to_variable reroute_log {
    global_route -congestion_iterations $reroute_rounds -congestion_report_file $reports/congestion_final.rpt -verbose
}
puts $reroute_log
if {![regexp -line {^Total\s.*/\s*([0-9]+)\s*$} $reroute_log -> final_overflow]} {
    error "no congestion total in the global route's report"
}
puts "figures final_global_route: overflow $final_overflow tracks"
estimate_parasitics -global_routing
report_figures global_route

# Global-route paths, and the database they come from
report_checks -path_delay max -group_path_count 60 -endpoint_path_count 1 -digits 1 -format end > $reports/global_route_ends.rpt
report_checks -path_delay max -group_path_count 6 -fields {fanout cap slew} -digits 1 > $reports/global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 -format end > $reports/global_route_hold.rpt
write_db $results/5_0_global_route.odb

# Detailed route
check_antennas -report_file $reports/antenna_global.rpt
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
report_figures detailed_route

check_antennas -report_file $reports/antenna.rpt

write_stage 5_route
