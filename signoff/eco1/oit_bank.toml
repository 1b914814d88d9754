# Bank partition, revision A with ECO 1: the next append of a pixel takes its head and count
# from A2. The RTL and bench are the patched copy that make eco1-tree writes, and the layout
# is revision A's routed bank with the netlist ECO of eco/eco1/bank.tcl.
include = "signoff/oit_bank.limits.toml"
design = "eco/eco1/oit_bank.json"
name = "oit_bank-eco1"

[vars]
tree = "build/eco/eco1/tree"
results = "build/eco/eco1/oit_bank"

# The synthesized netlist of the patched RTL (make eco1-synth-oit_bank), for size and equiv
[files]
synth = "build/eco/eco1/synth/oit_bank/results/asap7/oit_bank/eco1/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The ECO starts from revision A's routed bank. It adds the forward's cells in free sites, so
# ports, pins, the outline and every cell that stays keep their places. The clock tree gains
# the new flop on a leaf of the stage 1 clock gate. The four AND gates that took the old
# same-pixel terms in pairs, and the OR4 of one term that nothing else reads, are replaced
# (names of the synthesis that revision A's routed bank comes from).
[frozen]
start = "build/flow/oit_bank/results/asap7/oit_bank/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_append.stage1_forward*", "u_append._540_", "u_append._541_", "u_append._551_", "u_append._557_", "u_append._559_"]
reason = "the forward's flag is a new A1 flop on the stage 1 clock gate, and the A0 gates of the old same-pixel condition are replaced by the new one's"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func_mode.sdc", "$tree/flow/sdc/oit_bank.sdc"]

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
reason = "the flow swaps in scan flops and stitches the chains after the floorplan"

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

# Every lane on the previous quad's pixel: one append a cycle, 1,024 quads in 1,024 cycles
[[goal]]
figure = "bench_append_repeat_cycles"
min = 1024
max = 1024
