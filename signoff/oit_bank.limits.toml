# Bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 3.0
macro_mw.fakeram7_256x32 = 3.0
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 46% utilization (1,488 um2 of placed cells with scan and
# 3,186 um2 of macros), near square, with the 1.08 um die margin on each side
[[goal]]
figure = "die_area_um2"
max = 10650
