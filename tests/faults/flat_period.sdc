# Deliberate bad input for flat timing: the core clock redefined at 500 ps, half its period,
# after the functional constraints. Paths through the sorter's network need more than that.
create_clock -name core_clk -period 500 [get_ports core_clk]
