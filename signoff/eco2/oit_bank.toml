# Bank partition, revision B (ECO 2): the drop strobe on the reserved north pin. The RTL and
# bench are the patched tree that make eco2-tree writes, and the layout is revision A's routed
# bank with the netlist ECO of eco/eco2/bank.tcl, routed.
include = "signoff/oit_bank.limits.toml"
design = "build/eco/eco2/designs/oit_bank.json"
name = "oit_bank-eco2"

[vars]
tree = "build/eco/eco2/tree"
results = "build/eco/eco2/oit_bank"

# The ECO stage (make eco2-oit_bank) writes the routed database and GDS, and
# make eco2-synth-oit_bank the synthesized netlist of the patched tree
[files]
synth = "build/eco/eco2/synth/oit_bank/results/asap7/oit_bank/eco2/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO adds one flop, an inverter, an output buffer and the sts_drop pin on the free slot of
# the north edge. Fill and decap cells give way under the new cells. The changed nets are routed
# on M2 to M5, as every one of them was in revision A, so M6 and its vias stay as they were.
[frozen]
start = "build/flow/oit_bank/results/asap7/oit_bank/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["sts_drop", "sts_drop$_SDFF_PP0_"]
layers = ["M6", "V5"]
reason = "sts_drop and its flop are new, the flop is a new sink of the leaf that clocks the overflow flag's dropped register"

# Modes
[[mode]]
name = "func"
sdc = ["$tree/flow/sdc/func_mode.sdc", "$tree/flow/sdc/oit_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/flow/sdc/oit_bank_shift.sdc"]

# Port budgets: each pin is registered within 300 ps inside, the top has the other 700 ps
[[timing.port]]
name = ["lane_*", "ctl_*", "core_rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.7]

# Test controls are held at sign-off and start at the clock edge in the flow
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["credit_*", "sts_*", "ret_*", "scan_out*"]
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
reason = "the flow swaps in scan flops and stitches the chains after the floorplan, and the ECO puts the strobe flop on the chain of the dropped register, right after it"

# Memories
[[macro]]
name = "fakeregfile_128x64"
model = ["$tree/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["$tree/sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$tree/sim/fakeram7_256x32.sv"]

# The partition takes its reset already clocked from the top and has no synchronizer for
# test_mode to bypass. The port stays so that every level has the same test controls.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer in the partition, and the port is kept for a uniform test interface"

# Power: fed at the partition's own M6 supply pins, which is the default
[power]
mode = "func"

# DROP_COUNT after the eight-layer tile (4,096 drops) and after the step from 4,094 with four
# strobes in one cycle (4,100 drops)
[[goal]]
figure = "bench_drop_count_layers"
min = 4095
max = 4095

[[goal]]
figure = "bench_drop_count_step"
min = 4095
max = 4095
