# Bank partition
export DESIGN_NAME = oit_bank
export DESIGN_NICKNAME = oit_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
export VERILOG_FILES = $(addprefix $(REPO_ROOT)/rtl/, \
  oit_pkg.sv oit_bank.sv oit_bank_queue.sv oit_append.sv oit_walker.sv oit_gather.sv \
  oit_sram_heads.sv oit_sram_node.sv oit_sram_color.sv oit_clock_gate.sv)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Every module is kept, so that each register keeps its RTL name for the
# ECO scripts. Flat synthesis left some of the sorter's registers with bare
# numbers. The bank met timing at placement this way, with 12% SLVT.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Flat timing read hold inside the bank 0.7 ps below zero at FF with the
# route ECO aiming at zero (fourth pass): it aims 5 ps past zero here
export OIT_ROUTE_HOLD_MARGIN = 5

# Floorplan
# 1,488 um2 of placed cells with scan and 3,186 um2 of macros at 46% give
# 10,160 um2, a 100.8 um square core. It is cut to the row and site grid:
# 373 rows of 0.27 um and 1,865 sites of 0.054 um, 100.71 um a side. The
# die adds 1.08 um on each side, 102.87 um, 10,582 um2 against the
# specification's outline of 10,650 um2. The first pass's 102.6 um core
# placed at 44.4% (2026-12-22-place-2).
export CORE_AREA = 1.08 1.08 101.79 101.79
export DIE_AREA = 0 0 102.87 102.87
export FOOTPRINT_TCL = $(FLOW_DIR)/oit_bank/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export SCAN_DOMAINS = core_clk {0 1}
