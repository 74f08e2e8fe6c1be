# metadata_unit, scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram macros come with a typical view only, so their own delays are
# derated by 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test pins
# Shift holds the scan enable and the reset bypass on for the whole mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core ports and chains 0 to 15, on clk
set core_chain_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
set core_inputs [get_ports -filter {direction == input} [list client* compressor* decompressor* fabric* l2_* scan_en test_mode {*}$core_chain_inputs]]
set core_outputs [get_ports -filter {direction == output} [list client* compressor* decompressor* fabric* l2_* fault_* {*}$core_chain_outputs]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports and chain 16, on pclk
set apb_inputs [get_ports -filter {direction == input} {apb_* scan_in[16]}]
set apb_outputs [get_ports -filter {direction == output} {apb_* scan_out[16]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
# The resets stay asynchronous at the pins, with a zero input delay. With
# test_mode high they reach the registers past the synchronizers, driven by
# the tester like the other shift inputs, so one shift period bounds their
# paths and hold does not apply.
# A zero delay on the ideal clock, with no reference pin, gives the bound a
# start; the timer leaves a bare set_max_delay from a port unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set reset_pins [get_ports {rst_n presetn}]
set_max_delay 10000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# APB crossing
# pclk and clk stay asynchronous in shift. Chains never cross between them,
# and the functional crossing paths keep the bound of one shift period of data
# path, with no hold check, as they are not used while scan_en is high.
set apb_launch [get_cells u_apb_bridge.request*]
set core_launch [get_cells {u_core_registers.acknowledge* u_core_registers.read_data* u_core_reset.stage[2]*}]
set_max_delay 10000 -ignore_clock_latency -from $apb_launch -to [get_clocks clk]
set_false_path -hold -from $apb_launch -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from $core_launch -to [get_clocks pclk]
set_false_path -hold -from $core_launch -to [get_clocks pclk]
