# Resolver top, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizers, so the tester drives both resets synchronously.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Tester on the core clock, 4 ns each way
set core [at_mean_arrival core_clk]
set core_inputs [get_ports -filter direction==input {quad_* scan_in[0:12]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {quad_ready pix_* scan_out[0:12]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Tester on the ring clock, 4 ns each way
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[13]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[13]}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets and test controls, into both domains
set controls [get_ports {core_rst_n ring_rst_n scan_en test_mode}]
set_input_delay {*}$core -max 4000 $controls
set_input_delay {*}$core -min 0 $controls
set_input_delay {*}$ring -max 4000 -add_delay $controls
set_input_delay {*}$ring -min 0 -add_delay $controls

# A control reaches both domains, so its delay against one clock also times it
# into the other domain's flops, where the register bridge's one-period bound
# would hold ring_rst_n's 4 ns core-clock budget to 1 ns. Such a path crosses
# between clocks that the tester drives at the same 10 ns period, so it is
# bounded to one shift period instead.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -through $controls -to [get_clocks ring_clk]

# The same bound for a control's ring-clock delay at the core clock's flops
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -through $controls -to [get_clocks core_clk]

# Register bridge
# Ring to core: the clocks stay asynchronous in shift. The request toggle enters a three-flop
# synchronizer and its held data are bounded to one core period, as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Ring to core hold: the bridge paths are asynchronous, and the bound above covers them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: the acknowledge toggle and its held read data, bounded as in functional mode.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Core to ring hold: the bridge paths are asynchronous, and the bound above covers them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
