# Resolver top, functional mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Core clock interfaces
set core [at_mean_arrival core_clk]

# Quad input, west edge
set quad_inputs [get_ports -filter direction==input quad_*]
set_input_delay {*}$core -max 400 $quad_inputs
set_input_delay {*}$core -min 0 $quad_inputs
set_output_delay {*}$core -max 600 [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# Pixel output, east edge
set_output_delay {*}$core -max 500 [get_ports pix_*]
set_output_delay {*}$core -min 0 [get_ports pix_*]

# Scan chains 0 to 12
set_input_delay {*}$core -max 400 [get_ports {scan_in[0:12]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0:12]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0:12]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0:12]}]

# Ring clock interfaces
set ring [at_mean_arrival ring_clk]

# Configuration ring, north edge
set_input_delay {*}$ring -max 4500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chain 13
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[13]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[13]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[13]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[13]}]

# Test controls
# Sign-off holds scan_en and test_mode constant in both modes, and the flow leaves them free so
# that the shift paths are closed at these clocks too. They reach flops of both domains and
# start at the clock edge, because a budget on nets that are never timed at sign-off would
# only add buffers.
set controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 0 $controls
set_input_delay {*}$core -min 0 $controls
set_input_delay {*}$ring -max 0 -add_delay $controls
set_input_delay {*}$ring -min 0 -add_delay $controls

# Reset pins
# Both reset pins are asynchronous. Each reaches only the set and reset pins of its two
# synchronizers and the test_mode bypass, so bound the pin to one core period, which keeps
# an edge within one core cycle of every synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {core_rst_n ring_rst_n}]

# Hold has no meaning for an asynchronous reset edge, and the bound above stays.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Register bridge
# Ring to core: the request toggle enters a three-flop synchronizer and the address, data and
# direction stay held until the acknowledge returns. One core period keeps the held data settled
# two core edges before the toggle can leave the synchronizer.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Ring to core hold: the bridge paths are asynchronous, and the bound above covers them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: the acknowledge toggle enters a three-flop synchronizer and the read data stay
# held until the next request. The same bound as the other way keeps the data ahead of the toggle.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Core to ring hold: the bridge paths are asynchronous, and the bound above covers them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
