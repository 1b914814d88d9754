# ECO stage of one level: the netlist ECO on a routed database, its routing, then the flow's
# final report and GDS in a flow variant of its own. The result goes to build/eco/ECO/LEVEL.
# $(1) ECO name, $(2) level, $(3) ECO scripts, $(4) results folder of the routed start,
# $(5) its vars.sh, $(6) flow variant of the start, $(7) the flow's work folder, by
# default build/eco/ECO/flow/LEVEL (only the variant's own folders in it are emptied),
# $(8) more settings for the final report and GDS, such as the partitions' views and GDS
# $(9), if given, names the stamps of the stage's starts (a flow stage's, or another ECO
# stage's). The stage then writes a stamp of its own, the hash of those and of every source
# under eco, flow, scripts, rtl and sim, and reruns only when that hash changes, or when its
# GDS or a start's stamp is missing.
eco_home = $(or $(7),build/eco/$(1)/flow/$(2))
ECO_THREADS ?= 4
ECO_STAMP_SOURCES = $(shell find eco flow scripts rtl sim -type f -not -name '*.pyc' | LC_ALL=C sort)
define eco_stage
.PHONY: $(1)-$(2) $(1)-$(2)-run
$(1)-$(2):
	@stamp=build/eco/$(1)/$(2).stamp; missing=; \
	for start in $(9); do [ -f $$$$start ] || missing="$$$$missing $$$$start"; done; \
	new=$$$$(cat $(9) /dev/null 2>/dev/null $$(ECO_STAMP_SOURCES) | sha1sum | cut -c1-40); \
	if [ -n "$(9)" ] && [ -z "$$$$missing" ] && [ -f $(call eco_home,$(1),$(2),,,,,$(7))/results/asap7/$(2)/$(1)/6_final.gds ] \
	    && [ "$$$$(cat $$$$stamp 2>/dev/null)" = "$$$$new" ]; then \
	  echo "$(1)-$(2): inputs unchanged"; \
	else \
	  rm -f $$$$stamp && $$(MAKE) --no-print-directory $(1)-$(2)-run && \
	  if [ -n "$(9)" ] && [ -z "$$$$missing" ]; then mkdir -p build/eco/$(1) && echo $$$$new > $$$$stamp; fi; \
	fi

$(1)-$(2)-run:
	@test -f $(4)/6_final.odb || { echo "$(1)-$(2): no routed start $(4)/6_final.odb"; exit 1; }
	@rm -rf $(foreach kind,results logs reports objects,$(call eco_home,$(1),$(2),,,,,$(7))/$(kind)/asap7/$(2)/$(1)) && \
	  mkdir -p build/eco/$(1)/$(2) $(call eco_home,$(1),$(2),,,,,$(7))/results/asap7/$(2)/$(1)
	(set -a && FLOW_HOME=$(FLOW_HOME) && . $(5) && set +a && \
	  SCRIPTS_DIR=$(FLOW_HOME)/scripts UTILS_DIR=$(FLOW_HOME)/util RESULTS_DIR=$(CURDIR)/$(4) ECO_RESULTS=$(CURDIR)/$(call eco_home,$(1),$(2),,,,,$(7))/results/asap7/$(2)/$(1) \
	  ECO_SCRIPTS='$(3)' ECO_START=$(CURDIR)/$(4)/6_final.odb ECO_OUT=$(CURDIR)/build/eco/$(1)/$(2) \
	  openroad -no_init -exit -threads $(ECO_THREADS) eco/eco_stage.tcl) > build/eco/$(1)/$(2)/eco_stage.log 2>&1 || \
	  { tail -n 20 build/eco/$(1)/$(2)/eco_stage.log; exit 1; }
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	  WORK_HOME=$(CURDIR)/$(call eco_home,$(1),$(2),,,,,$(7)) FLOW_VARIANT=$(1) PARTITION_VIEWS=$(6) $(8) \
	  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(DONT_USE)' do-6_report do-gds > build/eco/$(1)/$(2)/final.log 2>&1 || \
	  { tail -n 20 build/eco/$(1)/$(2)/final.log; exit 1; }
	cp $(call eco_home,$(1),$(2),,,,,$(7))/results/asap7/$(2)/$(1)/6_1_fill.sdc \
	  $(call eco_home,$(1),$(2),,,,,$(7))/results/asap7/$(2)/$(1)/6_final.sdc
	$(if $(7),,cp $(foreach file,6_final.odb 6_final.gds 6_final.v,build/eco/$(1)/flow/$(2)/results/asap7/$(2)/$(1)/$(file)) \
	  build/eco/$(1)/$(2)/)
	@grep -hE 'FLW-09[6-8]' build/eco/$(1)/$(2)/eco_stage.log
endef

# The patched RTL of an ECO's tree, synthesized as the flow synthesizes revision A's level:
# the level's own file list, moved into the tree. The result is
# build/eco/ECO/synth/LEVEL/results/asap7/LEVEL/ECO/1_2_yosys.v.
# $(1) ECO name, $(2) level, $(3) tree, $(4) target that writes the tree, $(5) more flow settings
define eco_synth
.PHONY: $(1)-synth-$(2)
$(1)-synth-$(2): $(4)
	rm -rf build/eco/$(1)/synth/$(2)
	@mkdir -p build/eco/$(1)/synth
	files=$$$$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk $(5) \
	  print-VERILOG_FILES | sed -n 's|^VERILOG_FILES: ||p' | sed 's|$(CURDIR)/rtl/|$(CURDIR)/$(3)/rtl/|g'); \
	test -n "$$$$files" && ! echo "$$$$files" | grep -q '$(CURDIR)/rtl/' || { echo "$(1)-synth-$(2): no file list in the tree"; exit 1; }; \
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	  WORK_HOME=$(CURDIR)/build/eco/$(1)/synth/$(2) FLOW_VARIANT=$(1) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' $(5) \
	  VERILOG_FILES="$$$$files" do-yosys-canonicalize do-yosys > build/eco/$(1)/synth/$(2).log 2>&1 || \
	  { tail -n 20 build/eco/$(1)/synth/$(2).log; exit 1; }
	@ls -l build/eco/$(1)/synth/$(2)/results/asap7/$(2)/$(1)/1_2_yosys.v
endef
