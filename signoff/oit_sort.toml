# Sort partition
include = "signoff/oit_sort.limits.toml"
design = "designs/oit_sort.json"

[vars]
results = "build/flow/oit_sort/results/asap7/oit_sort/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func_mode.sdc", "flow/sdc/oit_sort.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/oit_sort_shift.sdc"]

# Port budgets: each pin is registered within 300 ps inside, the top has the other 700 ps
[[timing.port]]
name = ["ret0_*", "ret1_*", "ret2_*", "ret3_*", "core_rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.7]

# Test controls are held at sign-off and start at the clock edge in the flow
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["pix_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top drives every pin through a buffer and loads every output with a register and its wire
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan"

# The partition takes its reset already clocked from the top and has no synchronizer for
# test_mode to bypass. The port stays so that every level has the same test controls.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer in the partition, and the port is kept for a uniform test interface"

# Power: fed at the partition's own M6 supply pins, which is the default
[power]
mode = "func"

# Memories of the banks around it in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]
