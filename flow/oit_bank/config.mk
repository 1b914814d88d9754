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

# Floorplan
# 4,710 um2 at 46% (1,600 of cells with scan and 3,110 of macros) gives a
# 102.6 um square core, which is 380 rows and 1,900 sites. The die adds 1.08 um.
export CORE_AREA = 1.08 1.08 103.68 103.68
export DIE_AREA = 0 0 104.76 104.76
export FOOTPRINT_TCL = $(FLOW_DIR)/oit_bank/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export SCAN_DOMAINS = core_clk {0 1}
