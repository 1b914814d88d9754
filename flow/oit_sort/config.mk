# Sort partition
export DESIGN_NAME = oit_sort
export DESIGN_NICKNAME = oit_sort
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
export VERILOG_FILES = $(addprefix $(REPO_ROOT)/rtl/, \
  oit_pkg.sv oit_sort.sv oit_sort_input.sv oit_bitonic.sv oit_compare_exchange.sv \
  oit_blend.sv oit_over.sv oit_clock_gate.sv)

# Flat, because kept modules hide the network's constant arrival positions
# from optimization: the first synthesis with every module kept gave 61,600
# cells, 7,300 um2 and 49% SLVT, and the flat one 46,100 cells, 5,770 um2 and 26%.
export SYNTH_HIERARCHICAL = 0

# Floorplan
# 6,450 um2 of cells with scan at 50%, taller than wide at 1.4:1, gives a
# 95.58 x 133.38 um core (1,770 sites by 494 rows). The die adds 1.08 um.
export CORE_AREA = 1.08 1.08 96.66 134.46
export DIE_AREA = 0 0 97.74 135.54
export FOOTPRINT_TCL = $(FLOW_DIR)/oit_sort/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export SCAN_DOMAINS = core_clk {0 1 2 3}

# Clock tree
# The free registers' tree has 27 sinks across the whole partition, and
# clustered by load alone, one leaf spanned 125 um and its far pins saw
# 86 ps of slew. Leaves are held to 30 um across.
export CTS_CLUSTER_DIAMETER = 30
export CTS_CLUSTER_SIZE = 20

# The repair after the tree aims 20 ps past zero. Aimed at zero, the routed
# sorter missed setup by 16 ps on the network's first stage.
export OIT_SETUP_MARGIN = 20

# One scan input stayed 12.6 ps short of hold behind a plain port buffer
export OIT_SCAN_PORT_BUFFER = HB4xp67_ASAP7_75t_L

# Routing
# With the 20 ps margin after the tree, the routed sorter still came out
# 14.7 ps short on 58 endpoints: setup is repaired again on the extracted
# design, to a 10 ps margin
export OIT_ROUTE_SETUP_MARGIN = 10

# The free registers' tree reached the pixel counter's registers by two
# leaves of 87 x 64 um and 29 x 124 um, and 13 of their clock pins saw 83.4 ps
# of slew at TT against 60 ps (third pass): sinks more than 40 um from their
# tree buffer get a buffer of their own, as at the top
export OIT_CLOCK_REACH = 40

# The route ECO's hold repair read +1.0 ps in its own extraction where
# sign-off read -1.6 ps at SS on one scan input (third pass): it aims 5 ps
# past zero here
export OIT_ROUTE_HOLD_MARGIN = 8
