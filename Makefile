# Painswick-OIT resolver build
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad
BUILD := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a
# design's config, so the whole list goes on the flow's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Eight threads a run, pinned so that runs repeat exactly
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamps = $(BUILD)/$(1)/stamps
vars = $(BUILD)/$(1)/objects/asap7/$(1)/base/vars.sh

# A stage reruns when the content of its inputs, or the stage before it, has changed.
# $(1) short name, $(2) level, $(3) stage, $(4) stage before, $(5) flow targets, $(6) result
define stage
.PHONY: $(1)-$(3)
$(1)-$(3): $(if $(4),$(1)-$(4))
	@mkdir -p $(call stamps,$(2))
	@$(call orfs,$(2)) vars > /dev/null
	@FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/flow/stage_hash.py $(call vars,$(2)) $(3) \
	  $(if $(4),--previous $(call stamps,$(2))/$(4)) > $(call stamps,$(2))/$(3).new
	@if [ -f $(call results,$(2))/$(6) ] && cmp -s $(call stamps,$(2))/$(3).new $(call stamps,$(2))/$(3); then \
	  echo "$(2) $(3): inputs unchanged"; rm $(call stamps,$(2))/$(3).new; \
	else \
	  rm -f $(call stamps,$(2))/$(3) && \
	  $(call orfs,$(2)) $(5) && \
	  mv $(call stamps,$(2))/$(3).new $(call stamps,$(2))/$(3); \
	fi
endef

define level
$(call stage,$(1),$(2),synth,,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)
$(call stage,$(1),$(2),floorplan,synth,do-floorplan,2_floorplan.odb)
$(call stage,$(1),$(2),place,floorplan,do-place,3_place.odb)

.PHONY: $(1)-cells $(1)-check $(1)-image
$(1)-cells: $(1)-place
	ODB_FILE=$(call results,$(2))/3_place.odb $(OPENROAD_EXE) -no_init -exit -threads 1 \
	  scripts/flow/cell_use.tcl | tee $(BUILD)/$(2)/cell_use.txt; exit $$$${PIPESTATUS[0]}

$(1)-check: $(1)-place
	scripts/flow/check_place.sh $(2) $(call results,$(2))/3_place.odb

$(1)-image: $(1)-place
	scripts/flow/layout_image.sh $(2) $(call results,$(2))/3_place.odb $(BUILD)/$(2)/$(2)_place.png
endef

$(eval $(call level,bank,oit_bank))
$(eval $(call level,sort,oit_sort))
$(eval $(call level,top,oit_resolver))

# The top places the partitions from their abstracts. Each corner's timing
# view is written in a session of its own, because with both corners loaded
# the fast view takes the slow clock-to-output.
top-synth: bank-abstract sort-abstract

.PHONY: bank-abstract sort-abstract

# The abstract LEF has no SYMMETRY, and banks 2 and 3 stand mirrored at the top
bank-abstract: bank-place
	$(call orfs,oit_bank) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call orfs,oit_bank) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(call orfs,oit_bank) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ
	grep -q SYMMETRY $(call results,oit_bank)/oit_bank.lef || \
	  sed -i 's/^  CLASS BLOCK ;$$/&\n  SYMMETRY X Y ;/' $(call results,oit_bank)/oit_bank.lef
sort-abstract: sort-place
	$(call orfs,oit_sort) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call orfs,oit_sort) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(call orfs,oit_sort) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ

# What CI runs after the bank's placement
.PHONY: flow-ci
flow-ci: bank-check bank-cells

include test.mk
