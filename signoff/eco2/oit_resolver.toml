# Resolver top with ECO 2 alone on revision A: DROP_COUNT beside the ring node, fed by the banks'
# drop strobes. The RTL and bench are the patched tree that make eco2-tree writes, and the layout
# is revision A's routed top with the netlist ECO of the count, routed on the ECO bank's views.
# Its own name keeps its recorded figures apart from revision A's top.
include = "signoff/oit_resolver.limits.toml"
design = "build/eco/eco2/designs/oit_resolver.json"
name = "oit_resolver-eco2"

# The banks are the ECO's, with the sts_drop pin. Their views are written from the ECO's routed
# bank as A's are (make eco2-bank-views). The sorter is revision A's.
[vars]
tree = "build/eco/eco2/tree"
results = "build/eco/eco2/oit_resolver"
bank = "build/eco/eco2/oit_bank"
sort = "build/flow/oit_sort/results/asap7/oit_sort/base"
sort_views = "build/flow/oit_sort/views/6_final"

# The synthesized netlist of the patched tree (make eco2-synth-oit_resolver), for size and equiv
[files]
synth = "build/eco/eco2/synth/oit_resolver/results/asap7/oit_resolver/eco2/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The top adds the 12 count flops and their adder beside the ring node, the tile start flops in
# the input stage and a DROP_COUNT arm on the register read mux, with no new port. The banks keep
# their places and only gain the sts_drop pin in their views.
[frozen]
start = "build/flow/oit_resolver/results/asap7/oit_resolver/closure/6_final.odb"
keep = ["ports", "outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["u_regs.drop_count*", "u_input.tile_open*", "u_input.tile_start*"]
reason = "DROP_COUNT and the tile start are new registers on the core clock, so the clock tree gains their 14 flops as sinks"

# Modes
[[mode]]
name = "func"
sdc = ["$tree/flow/sdc/func_mode.sdc", "$tree/flow/sdc/oit_resolver.sdc"]

[[mode]]
name = "shift"
sdc = ["$tree/flow/sdc/oit_resolver_shift.sdc"]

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
lef = "build/flow/oit_bank/views/eco2/oit_bank.lef"
gds = "$bank/6_final.gds"
lib = { slow = "build/flow/oit_bank/views/eco2/oit_bank_slow.lib", typical = "build/flow/oit_bank/views/eco2/oit_bank_typ.lib", fast = "build/flow/oit_bank/views/eco2/oit_bank_fast.lib" }

[[macro]]
name = "oit_sort"
lef = "$sort_views/oit_sort.lef"
gds = "$sort/6_final.gds"
lib = { slow = "$sort_views/oit_sort_slow.lib", typical = "$sort_views/oit_sort_typ.lib", fast = "$sort_views/oit_sort_fast.lib" }

# Memories inside the banks
[[macro]]
name = "fakeregfile_128x64"
model = ["$tree/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["$tree/sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$tree/sim/fakeram7_256x32.sv"]

# A tile's drops end before its resolve, so a drop strobe and the next tile's start never meet
# at the resolver's ports. The register bench drives them into one cycle at DROP_COUNT itself.
[[extra_bench]]
top = "oit_regs_tb"
files = ["$tree/tb/oit_regs_tb.sv"]
plusargs = ["+test=clear_drop"]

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

# Power
# The chip's bumps are modelled as the M9 straps under each 16 um pad. Each rail has its pads on
# a 50 um grid (VDD at x = 34.28 + 50i, VSS at x = 56.08 + 50i, rows at y = 14.38, 64.38 and
# 114.38), and each pad feeds every M9 strap of its rail that lies wholly under it at three points
# 5 um apart. The lists are written by scripts/flow/bump_sources.py from the top grid's M9 straps
# (2 um wide, a VSS and VDD pair every 6 um), so they move with it.
[power]
mode = "func"
sources.VDD = [
  ["M9", 29.08, 9.38], ["M9", 29.08, 14.38], ["M9", 29.08, 19.38], ["M9", 29.08, 59.38], ["M9", 29.08, 64.38], ["M9", 29.08, 69.38], ["M9", 29.08, 109.38], ["M9", 29.08, 114.38], ["M9", 29.08, 119.38],
  ["M9", 35.08, 9.38], ["M9", 35.08, 14.38], ["M9", 35.08, 19.38], ["M9", 35.08, 59.38], ["M9", 35.08, 64.38], ["M9", 35.08, 69.38], ["M9", 35.08, 109.38], ["M9", 35.08, 114.38], ["M9", 35.08, 119.38],
  ["M9", 41.08, 9.38], ["M9", 41.08, 14.38], ["M9", 41.08, 19.38], ["M9", 41.08, 59.38], ["M9", 41.08, 64.38], ["M9", 41.08, 69.38], ["M9", 41.08, 109.38], ["M9", 41.08, 114.38], ["M9", 41.08, 119.38],
  ["M9", 83.08, 9.38], ["M9", 83.08, 14.38], ["M9", 83.08, 19.38], ["M9", 83.08, 59.38], ["M9", 83.08, 64.38], ["M9", 83.08, 69.38], ["M9", 83.08, 109.38], ["M9", 83.08, 114.38], ["M9", 83.08, 119.38],
  ["M9", 89.08, 9.38], ["M9", 89.08, 14.38], ["M9", 89.08, 19.38], ["M9", 89.08, 59.38], ["M9", 89.08, 64.38], ["M9", 89.08, 69.38], ["M9", 89.08, 109.38], ["M9", 89.08, 114.38], ["M9", 89.08, 119.38],
  ["M9", 131.08, 9.38], ["M9", 131.08, 14.38], ["M9", 131.08, 19.38], ["M9", 131.08, 59.38], ["M9", 131.08, 64.38], ["M9", 131.08, 69.38], ["M9", 131.08, 109.38], ["M9", 131.08, 114.38], ["M9", 131.08, 119.38],
  ["M9", 137.08, 9.38], ["M9", 137.08, 14.38], ["M9", 137.08, 19.38], ["M9", 137.08, 59.38], ["M9", 137.08, 64.38], ["M9", 137.08, 69.38], ["M9", 137.08, 109.38], ["M9", 137.08, 114.38], ["M9", 137.08, 119.38],
  ["M9", 179.08, 9.38], ["M9", 179.08, 14.38], ["M9", 179.08, 19.38], ["M9", 179.08, 59.38], ["M9", 179.08, 64.38], ["M9", 179.08, 69.38], ["M9", 179.08, 109.38], ["M9", 179.08, 114.38], ["M9", 179.08, 119.38],
  ["M9", 185.08, 9.38], ["M9", 185.08, 14.38], ["M9", 185.08, 19.38], ["M9", 185.08, 59.38], ["M9", 185.08, 64.38], ["M9", 185.08, 69.38], ["M9", 185.08, 109.38], ["M9", 185.08, 114.38], ["M9", 185.08, 119.38],
  ["M9", 191.08, 9.38], ["M9", 191.08, 14.38], ["M9", 191.08, 19.38], ["M9", 191.08, 59.38], ["M9", 191.08, 64.38], ["M9", 191.08, 69.38], ["M9", 191.08, 109.38], ["M9", 191.08, 114.38], ["M9", 191.08, 119.38],
  ["M9", 233.08, 9.38], ["M9", 233.08, 14.38], ["M9", 233.08, 19.38], ["M9", 233.08, 59.38], ["M9", 233.08, 64.38], ["M9", 233.08, 69.38], ["M9", 233.08, 109.38], ["M9", 233.08, 114.38], ["M9", 233.08, 119.38],
  ["M9", 239.08, 9.38], ["M9", 239.08, 14.38], ["M9", 239.08, 19.38], ["M9", 239.08, 59.38], ["M9", 239.08, 64.38], ["M9", 239.08, 69.38], ["M9", 239.08, 109.38], ["M9", 239.08, 114.38], ["M9", 239.08, 119.38],
  ["M9", 281.08, 9.38], ["M9", 281.08, 14.38], ["M9", 281.08, 19.38], ["M9", 281.08, 59.38], ["M9", 281.08, 64.38], ["M9", 281.08, 69.38], ["M9", 281.08, 109.38], ["M9", 281.08, 114.38], ["M9", 281.08, 119.38],
  ["M9", 287.08, 9.38], ["M9", 287.08, 14.38], ["M9", 287.08, 19.38], ["M9", 287.08, 59.38], ["M9", 287.08, 64.38], ["M9", 287.08, 69.38], ["M9", 287.08, 109.38], ["M9", 287.08, 114.38], ["M9", 287.08, 119.38],
  ["M9", 329.08, 9.38], ["M9", 329.08, 14.38], ["M9", 329.08, 19.38], ["M9", 329.08, 59.38], ["M9", 329.08, 64.38], ["M9", 329.08, 69.38], ["M9", 329.08, 109.38], ["M9", 329.08, 114.38], ["M9", 329.08, 119.38],
  ["M9", 335.08, 9.38], ["M9", 335.08, 14.38], ["M9", 335.08, 19.38], ["M9", 335.08, 59.38], ["M9", 335.08, 64.38], ["M9", 335.08, 69.38], ["M9", 335.08, 109.38], ["M9", 335.08, 114.38], ["M9", 335.08, 119.38],
  ["M9", 341.08, 9.38], ["M9", 341.08, 14.38], ["M9", 341.08, 19.38], ["M9", 341.08, 59.38], ["M9", 341.08, 64.38], ["M9", 341.08, 69.38], ["M9", 341.08, 109.38], ["M9", 341.08, 114.38], ["M9", 341.08, 119.38],
  ["M9", 383.08, 9.38], ["M9", 383.08, 14.38], ["M9", 383.08, 19.38], ["M9", 383.08, 59.38], ["M9", 383.08, 64.38], ["M9", 383.08, 69.38], ["M9", 383.08, 109.38], ["M9", 383.08, 114.38], ["M9", 383.08, 119.38],
  ["M9", 389.08, 9.38], ["M9", 389.08, 14.38], ["M9", 389.08, 19.38], ["M9", 389.08, 59.38], ["M9", 389.08, 64.38], ["M9", 389.08, 69.38], ["M9", 389.08, 109.38], ["M9", 389.08, 114.38], ["M9", 389.08, 119.38],
  ["M9", 431.08, 9.38], ["M9", 431.08, 14.38], ["M9", 431.08, 19.38], ["M9", 431.08, 59.38], ["M9", 431.08, 64.38], ["M9", 431.08, 69.38], ["M9", 431.08, 109.38], ["M9", 431.08, 114.38], ["M9", 431.08, 119.38],
  ["M9", 437.08, 9.38], ["M9", 437.08, 14.38], ["M9", 437.08, 19.38], ["M9", 437.08, 59.38], ["M9", 437.08, 64.38], ["M9", 437.08, 69.38], ["M9", 437.08, 109.38], ["M9", 437.08, 114.38], ["M9", 437.08, 119.38],
  ["M9", 479.08, 9.38], ["M9", 479.08, 14.38], ["M9", 479.08, 19.38], ["M9", 479.08, 59.38], ["M9", 479.08, 64.38], ["M9", 479.08, 69.38], ["M9", 479.08, 109.38], ["M9", 479.08, 114.38], ["M9", 479.08, 119.38],
  ["M9", 485.08, 9.38], ["M9", 485.08, 14.38], ["M9", 485.08, 19.38], ["M9", 485.08, 59.38], ["M9", 485.08, 64.38], ["M9", 485.08, 69.38], ["M9", 485.08, 109.38], ["M9", 485.08, 114.38], ["M9", 485.08, 119.38],
  ["M9", 491.08, 9.38], ["M9", 491.08, 14.38], ["M9", 491.08, 19.38], ["M9", 491.08, 59.38], ["M9", 491.08, 64.38], ["M9", 491.08, 69.38], ["M9", 491.08, 109.38], ["M9", 491.08, 114.38], ["M9", 491.08, 119.38],
  ["M9", 533.08, 9.38], ["M9", 533.08, 14.38], ["M9", 533.08, 19.38], ["M9", 533.08, 59.38], ["M9", 533.08, 64.38], ["M9", 533.08, 69.38], ["M9", 533.08, 109.38], ["M9", 533.08, 114.38], ["M9", 533.08, 119.38],
  ["M9", 539.08, 9.38], ["M9", 539.08, 14.38], ["M9", 539.08, 19.38], ["M9", 539.08, 59.38], ["M9", 539.08, 64.38], ["M9", 539.08, 69.38], ["M9", 539.08, 109.38], ["M9", 539.08, 114.38], ["M9", 539.08, 119.38]
]
sources.VSS = [
  ["M9", 50.08, 9.38], ["M9", 50.08, 14.38], ["M9", 50.08, 19.38], ["M9", 50.08, 59.38], ["M9", 50.08, 64.38], ["M9", 50.08, 69.38], ["M9", 50.08, 109.38], ["M9", 50.08, 114.38], ["M9", 50.08, 119.38],
  ["M9", 56.08, 9.38], ["M9", 56.08, 14.38], ["M9", 56.08, 19.38], ["M9", 56.08, 59.38], ["M9", 56.08, 64.38], ["M9", 56.08, 69.38], ["M9", 56.08, 109.38], ["M9", 56.08, 114.38], ["M9", 56.08, 119.38],
  ["M9", 62.08, 9.38], ["M9", 62.08, 14.38], ["M9", 62.08, 19.38], ["M9", 62.08, 59.38], ["M9", 62.08, 64.38], ["M9", 62.08, 69.38], ["M9", 62.08, 109.38], ["M9", 62.08, 114.38], ["M9", 62.08, 119.38],
  ["M9", 104.08, 9.38], ["M9", 104.08, 14.38], ["M9", 104.08, 19.38], ["M9", 104.08, 59.38], ["M9", 104.08, 64.38], ["M9", 104.08, 69.38], ["M9", 104.08, 109.38], ["M9", 104.08, 114.38], ["M9", 104.08, 119.38],
  ["M9", 110.08, 9.38], ["M9", 110.08, 14.38], ["M9", 110.08, 19.38], ["M9", 110.08, 59.38], ["M9", 110.08, 64.38], ["M9", 110.08, 69.38], ["M9", 110.08, 109.38], ["M9", 110.08, 114.38], ["M9", 110.08, 119.38],
  ["M9", 152.08, 9.38], ["M9", 152.08, 14.38], ["M9", 152.08, 19.38], ["M9", 152.08, 59.38], ["M9", 152.08, 64.38], ["M9", 152.08, 69.38], ["M9", 152.08, 109.38], ["M9", 152.08, 114.38], ["M9", 152.08, 119.38],
  ["M9", 158.08, 9.38], ["M9", 158.08, 14.38], ["M9", 158.08, 19.38], ["M9", 158.08, 59.38], ["M9", 158.08, 64.38], ["M9", 158.08, 69.38], ["M9", 158.08, 109.38], ["M9", 158.08, 114.38], ["M9", 158.08, 119.38],
  ["M9", 200.08, 9.38], ["M9", 200.08, 14.38], ["M9", 200.08, 19.38], ["M9", 200.08, 59.38], ["M9", 200.08, 64.38], ["M9", 200.08, 69.38], ["M9", 200.08, 109.38], ["M9", 200.08, 114.38], ["M9", 200.08, 119.38],
  ["M9", 206.08, 9.38], ["M9", 206.08, 14.38], ["M9", 206.08, 19.38], ["M9", 206.08, 59.38], ["M9", 206.08, 64.38], ["M9", 206.08, 69.38], ["M9", 206.08, 109.38], ["M9", 206.08, 114.38], ["M9", 206.08, 119.38],
  ["M9", 212.08, 9.38], ["M9", 212.08, 14.38], ["M9", 212.08, 19.38], ["M9", 212.08, 59.38], ["M9", 212.08, 64.38], ["M9", 212.08, 69.38], ["M9", 212.08, 109.38], ["M9", 212.08, 114.38], ["M9", 212.08, 119.38],
  ["M9", 254.08, 9.38], ["M9", 254.08, 14.38], ["M9", 254.08, 19.38], ["M9", 254.08, 59.38], ["M9", 254.08, 64.38], ["M9", 254.08, 69.38], ["M9", 254.08, 109.38], ["M9", 254.08, 114.38], ["M9", 254.08, 119.38],
  ["M9", 260.08, 9.38], ["M9", 260.08, 14.38], ["M9", 260.08, 19.38], ["M9", 260.08, 59.38], ["M9", 260.08, 64.38], ["M9", 260.08, 69.38], ["M9", 260.08, 109.38], ["M9", 260.08, 114.38], ["M9", 260.08, 119.38],
  ["M9", 302.08, 9.38], ["M9", 302.08, 14.38], ["M9", 302.08, 19.38], ["M9", 302.08, 59.38], ["M9", 302.08, 64.38], ["M9", 302.08, 69.38], ["M9", 302.08, 109.38], ["M9", 302.08, 114.38], ["M9", 302.08, 119.38],
  ["M9", 308.08, 9.38], ["M9", 308.08, 14.38], ["M9", 308.08, 19.38], ["M9", 308.08, 59.38], ["M9", 308.08, 64.38], ["M9", 308.08, 69.38], ["M9", 308.08, 109.38], ["M9", 308.08, 114.38], ["M9", 308.08, 119.38],
  ["M9", 350.08, 9.38], ["M9", 350.08, 14.38], ["M9", 350.08, 19.38], ["M9", 350.08, 59.38], ["M9", 350.08, 64.38], ["M9", 350.08, 69.38], ["M9", 350.08, 109.38], ["M9", 350.08, 114.38], ["M9", 350.08, 119.38],
  ["M9", 356.08, 9.38], ["M9", 356.08, 14.38], ["M9", 356.08, 19.38], ["M9", 356.08, 59.38], ["M9", 356.08, 64.38], ["M9", 356.08, 69.38], ["M9", 356.08, 109.38], ["M9", 356.08, 114.38], ["M9", 356.08, 119.38],
  ["M9", 362.08, 9.38], ["M9", 362.08, 14.38], ["M9", 362.08, 19.38], ["M9", 362.08, 59.38], ["M9", 362.08, 64.38], ["M9", 362.08, 69.38], ["M9", 362.08, 109.38], ["M9", 362.08, 114.38], ["M9", 362.08, 119.38],
  ["M9", 404.08, 9.38], ["M9", 404.08, 14.38], ["M9", 404.08, 19.38], ["M9", 404.08, 59.38], ["M9", 404.08, 64.38], ["M9", 404.08, 69.38], ["M9", 404.08, 109.38], ["M9", 404.08, 114.38], ["M9", 404.08, 119.38],
  ["M9", 410.08, 9.38], ["M9", 410.08, 14.38], ["M9", 410.08, 19.38], ["M9", 410.08, 59.38], ["M9", 410.08, 64.38], ["M9", 410.08, 69.38], ["M9", 410.08, 109.38], ["M9", 410.08, 114.38], ["M9", 410.08, 119.38],
  ["M9", 452.08, 9.38], ["M9", 452.08, 14.38], ["M9", 452.08, 19.38], ["M9", 452.08, 59.38], ["M9", 452.08, 64.38], ["M9", 452.08, 69.38], ["M9", 452.08, 109.38], ["M9", 452.08, 114.38], ["M9", 452.08, 119.38],
  ["M9", 458.08, 9.38], ["M9", 458.08, 14.38], ["M9", 458.08, 19.38], ["M9", 458.08, 59.38], ["M9", 458.08, 64.38], ["M9", 458.08, 69.38], ["M9", 458.08, 109.38], ["M9", 458.08, 114.38], ["M9", 458.08, 119.38],
  ["M9", 500.08, 9.38], ["M9", 500.08, 14.38], ["M9", 500.08, 19.38], ["M9", 500.08, 59.38], ["M9", 500.08, 64.38], ["M9", 500.08, 69.38], ["M9", 500.08, 109.38], ["M9", 500.08, 114.38], ["M9", 500.08, 119.38],
  ["M9", 506.08, 9.38], ["M9", 506.08, 14.38], ["M9", 506.08, 19.38], ["M9", 506.08, 59.38], ["M9", 506.08, 64.38], ["M9", 506.08, 69.38], ["M9", 506.08, 109.38], ["M9", 506.08, 114.38], ["M9", 506.08, 119.38],
  ["M9", 512.08, 9.38], ["M9", 512.08, 14.38], ["M9", 512.08, 19.38], ["M9", 512.08, 59.38], ["M9", 512.08, 64.38], ["M9", 512.08, 69.38], ["M9", 512.08, 109.38], ["M9", 512.08, 114.38], ["M9", 512.08, 119.38],
  ["M9", 554.08, 9.38], ["M9", 554.08, 14.38], ["M9", 554.08, 19.38], ["M9", 554.08, 59.38], ["M9", 554.08, 64.38], ["M9", 554.08, 69.38], ["M9", 554.08, 109.38], ["M9", 554.08, 114.38], ["M9", 554.08, 119.38],
  ["M9", 560.08, 9.38], ["M9", 560.08, 14.38], ["M9", 560.08, 19.38], ["M9", 560.08, 59.38], ["M9", 560.08, 64.38], ["M9", 560.08, 69.38], ["M9", 560.08, 109.38], ["M9", 560.08, 114.38], ["M9", 560.08, 119.38]
]
