# Resolver top
include = "signoff/oit_resolver.limits.toml"
design = "designs/oit_resolver.json"

# The top is built in a flow variant named after the stage of the partition
# views it stands on: 6_final for sign-off, 3_place in CI (-D views=3_place).
[vars]
views = "6_final"
bank = "build/flow/oit_bank/results/asap7/oit_bank/base"
sort = "build/flow/oit_sort/results/asap7/oit_sort/base"

[files]
synth = "build/flow/oit_resolver/results/asap7/oit_resolver/$views/1_2_yosys.v"
odb = "build/flow/oit_resolver/results/asap7/oit_resolver/$views/6_final.odb"
gds = "build/flow/oit_resolver/results/asap7/oit_resolver/$views/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func_mode.sdc", "flow/sdc/oit_resolver.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/oit_resolver_shift.sdc"]

# Scan and test ports in functional mode: core chains at the quad and pixel budgets, chain 13 at the ring's
[[timing.port]]
name = ["scan_in[13]"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out[13]"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Test controls are held at sign-off and start at the clock edge in the flow
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin enters one oit_reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes each reset pin past its synchronizer, so the tester drives both resets on the clock"

# Register bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node*request_toggle", "u_bridge_core*acknowledge_toggle"]
stages = 3
reason = "request and acknowledge toggles of the register bridge, each through an oit_sync of three flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node*request_write", "u_ring_node*request_address", "u_ring_node*held_data", "u_bridge_core*read_data"]
reason = "held request and read data, stable while a toggle is in flight and used only after its synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after the floorplan"

# Partitions
[[macro]]
name = "oit_bank"
lef = "build/flow/oit_bank/views/$views/oit_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "build/flow/oit_bank/views/$views/oit_bank_slow.lib", typical = "build/flow/oit_bank/views/$views/oit_bank_typ.lib", fast = "build/flow/oit_bank/views/$views/oit_bank_fast.lib" }

[[macro]]
name = "oit_sort"
lef = "build/flow/oit_sort/views/$views/oit_sort.lef"
gds = "$sort/6_final.gds"
lib = { slow = "build/flow/oit_sort/views/$views/oit_sort_slow.lib", typical = "build/flow/oit_sort/views/$views/oit_sort_typ.lib", fast = "build/flow/oit_sort/views/$views/oit_sort_fast.lib" }

# Memories inside the banks
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Power
# The chip's bumps are modelled as the M9 straps under each 16 um pad. Each rail has its pads on
# a 50 um grid, centred on every second M9 strap of that rail (VDD at x = 34.28 + 50i, VSS at
# x = 56.08 + 50i, rows at y = 14.38, 64.38 and 114.38), and each pad feeds its strap at three
# points 5 um apart. The x positions follow the top grid's M9 straps (1.6 um wide, 25 um pitch,
# VSS centred 5 um from the core edge and VDD 3.2 um beyond), so they move with it.
[power]
mode = "func"
sources.VDD = [
  ["M9", 34.28, 9.38], ["M9", 34.28, 14.38], ["M9", 34.28, 19.38], ["M9", 34.28, 59.38], ["M9", 34.28, 64.38], ["M9", 34.28, 69.38], ["M9", 34.28, 109.38], ["M9", 34.28, 114.38], ["M9", 34.28, 119.38],
  ["M9", 84.28, 9.38], ["M9", 84.28, 14.38], ["M9", 84.28, 19.38], ["M9", 84.28, 59.38], ["M9", 84.28, 64.38], ["M9", 84.28, 69.38], ["M9", 84.28, 109.38], ["M9", 84.28, 114.38], ["M9", 84.28, 119.38],
  ["M9", 134.28, 9.38], ["M9", 134.28, 14.38], ["M9", 134.28, 19.38], ["M9", 134.28, 59.38], ["M9", 134.28, 64.38], ["M9", 134.28, 69.38], ["M9", 134.28, 109.38], ["M9", 134.28, 114.38], ["M9", 134.28, 119.38],
  ["M9", 184.28, 9.38], ["M9", 184.28, 14.38], ["M9", 184.28, 19.38], ["M9", 184.28, 59.38], ["M9", 184.28, 64.38], ["M9", 184.28, 69.38], ["M9", 184.28, 109.38], ["M9", 184.28, 114.38], ["M9", 184.28, 119.38],
  ["M9", 234.28, 9.38], ["M9", 234.28, 14.38], ["M9", 234.28, 19.38], ["M9", 234.28, 59.38], ["M9", 234.28, 64.38], ["M9", 234.28, 69.38], ["M9", 234.28, 109.38], ["M9", 234.28, 114.38], ["M9", 234.28, 119.38],
  ["M9", 284.28, 9.38], ["M9", 284.28, 14.38], ["M9", 284.28, 19.38], ["M9", 284.28, 59.38], ["M9", 284.28, 64.38], ["M9", 284.28, 69.38], ["M9", 284.28, 109.38], ["M9", 284.28, 114.38], ["M9", 284.28, 119.38],
  ["M9", 334.28, 9.38], ["M9", 334.28, 14.38], ["M9", 334.28, 19.38], ["M9", 334.28, 59.38], ["M9", 334.28, 64.38], ["M9", 334.28, 69.38], ["M9", 334.28, 109.38], ["M9", 334.28, 114.38], ["M9", 334.28, 119.38],
  ["M9", 384.28, 9.38], ["M9", 384.28, 14.38], ["M9", 384.28, 19.38], ["M9", 384.28, 59.38], ["M9", 384.28, 64.38], ["M9", 384.28, 69.38], ["M9", 384.28, 109.38], ["M9", 384.28, 114.38], ["M9", 384.28, 119.38],
  ["M9", 434.28, 9.38], ["M9", 434.28, 14.38], ["M9", 434.28, 19.38], ["M9", 434.28, 59.38], ["M9", 434.28, 64.38], ["M9", 434.28, 69.38], ["M9", 434.28, 109.38], ["M9", 434.28, 114.38], ["M9", 434.28, 119.38],
  ["M9", 484.28, 9.38], ["M9", 484.28, 14.38], ["M9", 484.28, 19.38], ["M9", 484.28, 59.38], ["M9", 484.28, 64.38], ["M9", 484.28, 69.38], ["M9", 484.28, 109.38], ["M9", 484.28, 114.38], ["M9", 484.28, 119.38],
  ["M9", 534.28, 9.38], ["M9", 534.28, 14.38], ["M9", 534.28, 19.38], ["M9", 534.28, 59.38], ["M9", 534.28, 64.38], ["M9", 534.28, 69.38], ["M9", 534.28, 109.38], ["M9", 534.28, 114.38], ["M9", 534.28, 119.38],
  ["M9", 584.28, 9.38], ["M9", 584.28, 14.38], ["M9", 584.28, 19.38], ["M9", 584.28, 59.38], ["M9", 584.28, 64.38], ["M9", 584.28, 69.38], ["M9", 584.28, 109.38], ["M9", 584.28, 114.38], ["M9", 584.28, 119.38]
]
sources.VSS = [
  ["M9", 56.08, 9.38], ["M9", 56.08, 14.38], ["M9", 56.08, 19.38], ["M9", 56.08, 59.38], ["M9", 56.08, 64.38], ["M9", 56.08, 69.38], ["M9", 56.08, 109.38], ["M9", 56.08, 114.38], ["M9", 56.08, 119.38],
  ["M9", 106.08, 9.38], ["M9", 106.08, 14.38], ["M9", 106.08, 19.38], ["M9", 106.08, 59.38], ["M9", 106.08, 64.38], ["M9", 106.08, 69.38], ["M9", 106.08, 109.38], ["M9", 106.08, 114.38], ["M9", 106.08, 119.38],
  ["M9", 156.08, 9.38], ["M9", 156.08, 14.38], ["M9", 156.08, 19.38], ["M9", 156.08, 59.38], ["M9", 156.08, 64.38], ["M9", 156.08, 69.38], ["M9", 156.08, 109.38], ["M9", 156.08, 114.38], ["M9", 156.08, 119.38],
  ["M9", 206.08, 9.38], ["M9", 206.08, 14.38], ["M9", 206.08, 19.38], ["M9", 206.08, 59.38], ["M9", 206.08, 64.38], ["M9", 206.08, 69.38], ["M9", 206.08, 109.38], ["M9", 206.08, 114.38], ["M9", 206.08, 119.38],
  ["M9", 256.08, 9.38], ["M9", 256.08, 14.38], ["M9", 256.08, 19.38], ["M9", 256.08, 59.38], ["M9", 256.08, 64.38], ["M9", 256.08, 69.38], ["M9", 256.08, 109.38], ["M9", 256.08, 114.38], ["M9", 256.08, 119.38],
  ["M9", 306.08, 9.38], ["M9", 306.08, 14.38], ["M9", 306.08, 19.38], ["M9", 306.08, 59.38], ["M9", 306.08, 64.38], ["M9", 306.08, 69.38], ["M9", 306.08, 109.38], ["M9", 306.08, 114.38], ["M9", 306.08, 119.38],
  ["M9", 356.08, 9.38], ["M9", 356.08, 14.38], ["M9", 356.08, 19.38], ["M9", 356.08, 59.38], ["M9", 356.08, 64.38], ["M9", 356.08, 69.38], ["M9", 356.08, 109.38], ["M9", 356.08, 114.38], ["M9", 356.08, 119.38],
  ["M9", 406.08, 9.38], ["M9", 406.08, 14.38], ["M9", 406.08, 19.38], ["M9", 406.08, 59.38], ["M9", 406.08, 64.38], ["M9", 406.08, 69.38], ["M9", 406.08, 109.38], ["M9", 406.08, 114.38], ["M9", 406.08, 119.38],
  ["M9", 456.08, 9.38], ["M9", 456.08, 14.38], ["M9", 456.08, 19.38], ["M9", 456.08, 59.38], ["M9", 456.08, 64.38], ["M9", 456.08, 69.38], ["M9", 456.08, 109.38], ["M9", 456.08, 114.38], ["M9", 456.08, 119.38],
  ["M9", 506.08, 9.38], ["M9", 506.08, 14.38], ["M9", 506.08, 19.38], ["M9", 506.08, 59.38], ["M9", 506.08, 64.38], ["M9", 506.08, 69.38], ["M9", 506.08, 109.38], ["M9", 506.08, 114.38], ["M9", 506.08, 119.38],
  ["M9", 556.08, 9.38], ["M9", 556.08, 14.38], ["M9", 556.08, 19.38], ["M9", 556.08, 59.38], ["M9", 556.08, 64.38], ["M9", 556.08, 69.38], ["M9", 556.08, 109.38], ["M9", 556.08, 114.38], ["M9", 556.08, 119.38]
]
