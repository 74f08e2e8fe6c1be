# Finishing stage

source [file join [file dirname [info script]] settings.tcl]
file mkdir $reports

read_libraries
read_db $results/5_1_eco.odb
set ::clock_tree_built 1
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill
# Only plain fillers go in after routing, because the decap cells hold M1
# shapes that can break spacing to routed wires.
filler_placement $fill_cells
global_connect

# Checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $reports/antenna_final.rpt

# The database and DEF are written before extraction, which drops the
# router's patches.
write_stage 6_final
write_verilog -remove_cells $fill_cells $results/6_final.v

# Timing on extracted wires
read_extracted 6_final
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_figures final

# Static IR estimate
# Macros draw the power given for them at full rate, the cells that of the
# default activity, and the supply pins on M9 feed the grid.
set tech [[ord::get_db] getTech]
foreach {layer ohms} $sheet_resistance {
    [$tech findLayer $layer] setResistance $ohms
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner slow
    }
}
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}] -corner slow
    analyze_power_grid -net $net -corner slow -source_type FULL \
        -voltage_file $reports/ir_$net.csv
}
