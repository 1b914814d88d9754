# Resolver top
export DESIGN_NAME = oit_resolver
export DESIGN_NICKNAME = oit_resolver
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# The flow's constraints add to the sign-off ones: see the file
export SDC_FILE = $(FLOW_DIR)/sdc/oit_resolver_flow.sdc
export OIT_SIGNOFF_SDC = $(FLOW_DIR)/sdc/oit_resolver.sdc
export OIT_SDC = $(SDC_FILE)

# Synthesis
# The partitions come in as their abstracts and timing views and stay black
# boxes here. PARTITION_VIEWS names the stage they were written from.
PARTITION_VIEWS ?= 6_final
BANK_VIEWS = $(REPO_ROOT)/build/flow/oit_bank/views/$(PARTITION_VIEWS)
SORT_VIEWS = $(REPO_ROOT)/build/flow/oit_sort/views/$(PARTITION_VIEWS)
export VERILOG_FILES = $(addprefix $(REPO_ROOT)/rtl/, \
  oit_pkg.sv oit_resolver.sv oit_input.sv oit_tile_seq.sv oit_regs.sv oit_bridge_core.sv \
  oit_ring_node.sv oit_return.sv oit_pixel_out.sv oit_reset_sync.sv oit_sync.sv oit_clock_gate.sv)
export ADDITIONAL_LEFS = $(BANK_VIEWS)/oit_bank.lef $(SORT_VIEWS)/oit_sort.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/oit_bank_slow.lib $(SORT_VIEWS)/oit_sort_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/oit_bank_fast.lib $(SORT_VIEWS)/oit_sort_fast.lib
export SYNTH_HIERARCHICAL = 0

# Floorplan
# Five partitions in a row with channels and a strip along each die edge of
# 12 um at most, the partitions standing on the south strip. place_macro puts
# the blocks on tracks, which gives 4 x 102.87 + 97.74 + 5 x 11.952, the
# snapping in between and an east strip of 11.9 um, 581.04 um wide (10,760
# sites), and the sorter's 135.54 + 2 x 11.904 = 159.348 um tall: 92,590 um2
# against the specification's 94,200. The banks leave 44.6 um above them,
# where the quad lanes run.
export DIE_AREA = 0 0 581.04 159.348
export CORE_AREA = 1.08 1.08 579.96 158.268
export FOOTPRINT_TCL = $(FLOW_DIR)/oit_resolver/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_top.tcl
# The channel straps' ends are cut back from the partitions' signal pins
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pdn_top_post.tcl

# Timing repair at the top: no VT swap of critical cells. That last pass
# swapped five BUFx3 on the quad lanes for HB3xp67 delay cells, which the
# platform bars, and took setup from -118 to -466 ps after global routing in
# the second pass.
export SKIP_CRIT_VT_SWAP = 1
export MAX_ROUTING_LAYER = M7

# Placement
# The lane registers go down in the north strip before global placement: see the file
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/oit_resolver/lanes.tcl
export SCAN_DOMAINS = core_clk {12} ring_clk {13}
export SCAN_PARTITIONS = u_bank0 0 2 u_bank1 2 2 u_sort 4 4 u_bank2 8 2 u_bank3 10 2
export SCAN_ASYNC_PORTS = core_rst_n ring_rst_n

# Clock tree
# Clustered by load alone, one leaf of the register tree spanned 120 um
# through two long-wire buffers, and its pixel output flops saw 352 ps of
# slew. Leaves are held to 30 um across.
export CTS_CLUSTER_DIAMETER = 30
export CTS_CLUSTER_SIZE = 20

# Each side of the sorter gets a register tree of its own
export OIT_CLOCK_SPLIT = u_sort

# The builder still hangs some lone registers and clock gates on branch
# buffers up to 140 um away: those get a buffer of their own beyond 40 um
export OIT_CLOCK_REACH = 40

# Port registers that the tree clocks more than 30 ps before their mean get
# a buffer, and those more than 30 ps after it move up the tree: sign-off
# holds them within 50 ps of it, and the third-pass tree clocked the credit
# registers 69 ps early at SS
export OIT_PORT_SKEW = 30

# One scan input stayed 15 ps short of hold behind a plain port buffer: the
# scan inputs get a delay cell,
export OIT_SCAN_PORT_BUFFER = HB4xp67_ASAP7_75t_L
# and the scan outputs a plain buffer: the delay cell took 153 ps of the
# banks' scan outputs' functional budget
export OIT_SCAN_OUTPUT_BUFFER = BUFx4_ASAP7_75t_L

# In shift mode the reset synchronizers' flops missed removal by 84 ps at SS
# against the tester's zero hold budget: three delay cells at each reset pin
export OIT_RESET_PORT_DELAY = 3

# Routing
# Slew repair on the extracted design before the hold repair
export OIT_ROUTE_REPAIR_DESIGN = 1

# The routed third-pass top read 114 slew misses and 33 capacitance misses
# at sign-off on nets that global routing's estimate had passed. The slew
# and capacitance repairs before routing (the flow's repair_design) keep
# 20% of each limit in hand, so that the routed wires stay inside it.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Hold is repaired to 15 ps past zero. Flat timing across the levels read
# the banks' return paths up to 16 ps worse at FF than the top's own run on
# the partitions' views, and 345 of them below zero.
export OIT_ROUTE_HOLD_MARGIN = 15

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_layer_rc.tcl

# The partitions' layouts go into the top's GDS
export ADDITIONAL_GDS = $(REPO_ROOT)/build/flow/oit_bank/results/asap7/oit_bank/base/6_final.gds \
                        $(REPO_ROOT)/build/flow/oit_sort/results/asap7/oit_sort/base/6_final.gds
