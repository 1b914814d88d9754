# Painswick-OIT resolver build
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad
BUILD := $(CURDIR)/build/flow

# DFFHQx4 has no scan twin. The platform overwrites DONT_USE_CELLS from a
# design's config, so the whole list goes on the flow's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The top stands on the partitions' views of one stage, each in a flow
# variant of its own: 6_final for sign-off, 3_place for CI.
PARTITION_VIEWS ?= 6_final
variant = $(if $(filter oit_resolver,$(1)),$(PARTITION_VIEWS),base)

# Eight threads a run, pinned so that runs repeat exactly
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  FLOW_VARIANT=$(call variant,$(1)) PARTITION_VIEWS=$(PARTITION_VIEWS) \
  NUM_CORES=8 DONT_USE_CELLS='$(DONT_USE)'

results = $(BUILD)/$(1)/results/asap7/$(1)/$(call variant,$(1))
stamps = $(BUILD)/$(1)/stamps$(if $(filter oit_resolver,$(1)),/$(PARTITION_VIEWS))
vars = $(BUILD)/$(1)/objects/asap7/$(1)/$(call variant,$(1))/vars.sh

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
$(call stage,$(1),$(2),cts,place,do-cts,4_cts.odb)
$(call stage,$(1),$(2),grt,cts,do-5_1_grt,5_1_grt.odb)
$(call stage,$(1),$(2),route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)
$(call stage,$(1),$(2),final,route,do-finish do-gds,6_final.gds)

.PHONY: $(1)-cells $(1)-check $(1)-image
$(1)-cells: $(1)-place
	ODB_FILE=$(call results,$(2))/3_place.odb $(OPENROAD_EXE) -no_init -exit -threads 1 \
	  scripts/flow/cell_use.tcl | tee $(BUILD)/$(2)/cell_use.txt; exit $$$${PIPESTATUS[0]}

$(1)-check: $(1)-place
	scripts/flow/check_place.sh $(2) $(call results,$(2))/3_place.odb

$(1)-image: $(1)-place
	scripts/flow/layout_image.sh $(2) $(call results,$(2))/3_place.odb $(BUILD)/$(2)/$(2)_place.png

.PHONY: $(1)-final-image
$(1)-final-image: $(1)-final
	scripts/flow/layout_image.sh $(2) $(call results,$(2))/6_final.odb $(BUILD)/$(2)/$(2)_final.png
endef

$(eval $(call level,bank,oit_bank))
$(eval $(call level,sort,oit_sort))
$(eval $(call level,top,oit_resolver))

# Closure ECO on the routed top: chain ends off synchronizer stages
# (flow/scripts/chain_end.tcl), repeaters half-way along the return nets that detour
# through the strips (flow/scripts/strip_repeaters.tcl), a buffer of its own at each
# partition clock pin that hangs on a long wire (flow/scripts/partition_clock.tcl), then new clock branches for
# the port registers that the tree left late or early, and delay cells where hold is thin
# (flow/scripts/clock_eco.tcl), then faster delay cells on input paths that sign-off's port
# reference leaves short of setup (flow/scripts/port_setup.tcl), in the top's
# flow variant 'closure', which sign-off and the own checks read. It reruns when the
# final stage or its scripts change.
include eco/stage.mk eco/count.mk
TOP_FINAL := build/flow/oit_resolver/results/asap7/oit_resolver/closure
CLOSURE_INPUTS := flow/scripts/chain_end.tcl flow/scripts/strip_repeaters.tcl flow/scripts/partition_clock.tcl flow/scripts/clock_eco.tcl flow/scripts/port_setup.tcl flow/scripts/eco_place.tcl eco/eco_stage.tcl eco/hold_route.py eco/check_route.tcl eco/stage.mk eco/closure.mk
include eco/closure.mk

.PHONY: top-closure
top-closure: top-final
	@new=$$(cat $(call stamps,oit_resolver)/final $(CLOSURE_INPUTS) | sha1sum | cut -c1-40); \
	if [ -f $(TOP_FINAL)/6_final.gds ] && [ "$$(cat $(call stamps,oit_resolver)/closure 2>/dev/null)" = "$$new" ]; then \
	  echo "oit_resolver closure: inputs unchanged"; \
	else \
	  rm -f $(call stamps,oit_resolver)/closure && $(MAKE) --no-print-directory closure-oit_resolver ECO_THREADS=8 && \
	  echo $$new > $(call stamps,oit_resolver)/closure; \
	fi

# Picture of the closed top: the routing image of the closure's final report, made small
.PHONY: top-closure-image
top-closure-image: top-closure
	convert build/flow/oit_resolver/reports/asap7/oit_resolver/closure/final_routing.webp.png \
	  -resize 800x -colors 64 -strip $(BUILD)/oit_resolver/oit_resolver_closure.png
	@ls -l $(BUILD)/oit_resolver/oit_resolver_closure.png

# Partition views for the top: the LEF abstract and a Liberty model a corner,
# each corner written in a session of its own
top-synth: bank-views-$(PARTITION_VIEWS) sort-views-$(PARTITION_VIEWS)

.PHONY: bank-views-3_place bank-views-6_final sort-views-3_place sort-views-6_final
bank-views-3_place: bank-place
	scripts/flow/write_views.sh oit_bank 3_place $(BUILD)/oit_bank/views/3_place
bank-views-6_final: bank-final
	scripts/flow/write_views.sh oit_bank 6_final $(BUILD)/oit_bank/views/6_final
sort-views-3_place: sort-place
	scripts/flow/write_views.sh oit_sort 3_place $(BUILD)/oit_sort/views/3_place
sort-views-6_final: sort-final
	scripts/flow/write_views.sh oit_sort 6_final $(BUILD)/oit_sort/views/6_final

# Sign-off of both revisions (signoff.mk): every level to GDS, the sign-off command at every
# level, the project's own checks, the ECO stages and revision B, side by side as their
# inputs allow. It runs for hours; every step runs even when another fails.
include signoff.mk

# What CI runs after the bank's placement
.PHONY: flow-ci
flow-ci: bank-check bank-cells

include test.mk checks.mk flat.mk targets.mk handoff.mk eco/eco1/Makefile.mk eco/eco2/Makefile.mk eco/b/Makefile.mk
