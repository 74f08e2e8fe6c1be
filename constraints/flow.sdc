# metadata_unit, functional timing for the flow, with the test pins free (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 714 [get_ports clk]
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

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Client ports, north
set client_inputs [get_ports -filter {direction == input} client*]
set client_outputs [get_ports -filter {direction == output} client*]
set_input_delay {*}$core -max 321 $client_inputs
set_input_delay {*}$core -min 0 $client_inputs
set_output_delay {*}$core -max 321 $client_outputs
set_output_delay {*}$core -min 0 $client_outputs

# Compressor and decompressor streams, west
set west_inputs [get_ports -filter {direction == input} {compressor* decompressor*}]
set west_outputs [get_ports -filter {direction == output} {compressor* decompressor*}]
set_input_delay {*}$core -max 286 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 286 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# Memory fabric streams, east
set fabric_inputs [get_ports -filter {direction == input} fabric*]
set fabric_outputs [get_ports -filter {direction == output} fabric*]
set_input_delay {*}$core -max 357 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 357 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# L2 port, south
set l2_inputs [get_ports -filter {direction == input} l2_*]
set l2_outputs [get_ports -filter {direction == output} l2_*]
set_input_delay {*}$core -max 393 $l2_inputs
set_input_delay {*}$core -min 0 $l2_inputs
set_output_delay {*}$core -max 393 $l2_outputs
set_output_delay {*}$core -min 0 $l2_outputs

# Faults and scan chains, south
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_chain_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
set scan_inputs [get_ports $core_chain_inputs]
set core_outputs [get_ports [list fault_* {*}$core_chain_outputs]]
set_input_delay {*}$core -max 286 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 286 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Test pins
# scan_en and test_mode are not held here, unlike in the sign-off modes, because
# the timer passes no clock through an ICG whose test enable is held at 1 and
# the shift paths behind the gates would then get no hold repair. Both pins are
# static in functional operation and change only under the 10 ns shift clock,
# so they keep the 4 ns shift budget on each clock.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 4000 $test_pins
set_input_delay {*}$core -min 0 $test_pins
set_input_delay {*}$apb -max 4000 -add_delay $test_pins
set_input_delay {*}$apb -min 0 -add_delay $test_pins
# The test pins are timed to each domain on its own clock, so a pairing of one
# clock's input delay with the other clock's registers is no real path.
set_false_path -from [get_clocks clk] -through $test_pins -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through $test_pins -to [get_clocks clk]
# On clk their setup is checked over 14 core cycles (9996 ps), one shift
# period, and hold stays at the launch edge. The testbench fails a run in
# which either pin moves sooner than 14 cycles after its last change.
set_multicycle_path -setup 14 -from $test_pins -to [get_clocks clk]
set_multicycle_path -hold 13 -from $test_pins -to [get_clocks clk]

# APB and its scan chain, south, on pclk
set apb_inputs [get_ports -filter {direction == input} apb_*]
set apb_outputs [get_ports -filter {direction == output} apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb -max 286 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 286 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and presetn are asserted and released at any time and enter the
# three-stage synchronizers in reset_sync, so their input delay is zero on
# the ideal clock and they are bounded from the pin alone. With test_mode free the bypass also carries
# them to every register, a path that is used only in test mode under the
# 10 ns shift clock and gets that bound.
# A zero delay on the ideal clock, with no reference pin, gives the bound a
# start; the timer leaves a bare set_max_delay from a port unconstrained.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set reset_pins [get_ports {rst_n presetn}]
set first_stages [get_pins {u_core_reset.stage[0]*/D u_apb_reset.stage[0]*/D}]
set_max_delay 10000 -ignore_clock_latency -from $reset_pins
set_max_delay 714 -ignore_clock_latency -from $reset_pins -to $first_stages
set_false_path -hold -from $reset_pins

# APB crossing
# pclk and clk are asynchronous. The request, the acknowledge and the core's
# reset state pass through sync_bit, and the held address, data and read data
# stay still until the other side has seen the handshake two stages later, so
# one core period of data path bounds every crossing path and hold does not
# apply.
set apb_launch [get_cells u_apb_bridge.request*]
set core_launch [get_cells {u_core_registers.acknowledge* u_core_registers.read_data* u_core_reset.stage[2]*}]
set_max_delay 714 -ignore_clock_latency -from $apb_launch -to [get_clocks clk]
set_false_path -hold -from $apb_launch -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from $core_launch -to [get_clocks pclk]
set_false_path -hold -from $core_launch -to [get_clocks pclk]
