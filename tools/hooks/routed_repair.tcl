# Repair on extracted wires, with rerouting and extraction in each round

allow_fast_cells 1
unset_dont_use $::hold_cells
set_hold_only [get_lib_cells $::hold_cells]
lassign [split $::signal_layers -] bottom top
# Hold repair keeps slack in hand at ends that already meet unless told
# otherwise, which took over 3,000 delay cells for a few ends that missed.
# With the clock met, -level asks the worst paths for 2% of the period more,
# because sign-off read the SRAM reads 6.2 ps worse than this session.
# Rounds of small gains go on too (-all_gains): without it the rounds ended
# 0.7 ps short on three ends, with the round that undid too little gain.
repair_routed_timing -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -level -all_gains -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
        -output_drc $::reports/eco_drc.rpt]
set_dont_use $::hold_cells
allow_fast_cells 0
global_connect
check_antennas -report_file $::reports/antenna_eco.rpt
