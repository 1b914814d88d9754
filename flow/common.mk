# Settings shared by every level
REPO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(REPO_ROOT)/flow

export PLATFORM = asap7
export NUM_CORES = 8

# Synthesis
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(FLOW_DIR)/sdc/$(DESIGN_NAME).sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map at the slow corner, since that is where setup is signed off
export CORNER = WC

# LVT comes first because the first Vt gives the flops, ties and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# Adders go to ABC's speed script, with no adder map and no ABC pass inside
# synth. The sign-off tool's closing notes for ASAP7 record the stock map
# (FAx1, HAxp5) 160 ps short on 8x8 multipliers at 800 ps, and ABC_AREA = 1
# meeting timing only with 36% SLVT, past the 32% limit. Neither was rerun here.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# DFFHQx4 has no scan twin and the platform overwrites DONT_USE_CELLS, so the
# Makefile passes the full list on make's command line.

# Physical-only fakeram and fakeregfile views have no GDS
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing analysis at both corners, with the macros' views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the partitions' timing views for sign-off at the top
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock tree
# Timing is repaired in the hook, after the constraints are read again with
# the tree in place, because the port delays count from its mean arrival.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export OIT_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Hold is repaired to zero. With a 10 ps margin the repair met zero with 300
# buffers on the bank and then spent its whole buffer allowance on one input
# that stayed at 3.6 ps, and stopped (RSZ-0060). Flat timing across the
# levels shows what a partition's hold loses at the top.
export HOLD_SLACK_MARGIN = 0

# Hold repair goes in a ladder of delay cells, from HB4xp67 down to HB1xp67,
# and a cell goes in only where the path keeps this much setup at SS after it
# (ps): see the file. Without it, the resizer spent 138 ps of setup at SS on
# misses of a few ps, down to -7.2 ps of setup at sign-off.
export OIT_HOLD_TCL = $(FLOW_DIR)/scripts/hold_repair.tcl
export OIT_HOLD_SETUP_MARGIN = 20

# Routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_eco.tcl
