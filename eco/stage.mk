# ECO stage of one level: the netlist ECO on a routed database, its routing, then the flow's
# final report and GDS in a flow variant of its own. The result goes to build/eco/ECO/LEVEL.
# $(1) ECO name, $(2) level, $(3) ECO scripts, $(4) results folder of the routed start,
# $(5) its vars.sh, $(6) flow variant of the start
define eco_stage
.PHONY: $(1)-$(2)
$(1)-$(2):
	@test -f $(4)/6_final.odb || { echo "$(1)-$(2): no routed start $(4)/6_final.odb"; exit 1; }
	@rm -rf build/eco/$(1)/flow/$(2) && mkdir -p build/eco/$(1)/$(2) \
	  build/eco/$(1)/flow/$(2)/results/asap7/$(2)/$(1)
	(set -a && FLOW_HOME=$(FLOW_HOME) && . $(5) && set +a && \
	  SCRIPTS_DIR=$(FLOW_HOME)/scripts UTILS_DIR=$(FLOW_HOME)/util RESULTS_DIR=$(CURDIR)/$(4) ECO_RESULTS=$(CURDIR)/build/eco/$(1)/flow/$(2)/results/asap7/$(2)/$(1) \
	  ECO_SCRIPTS='$(3)' ECO_START=$(CURDIR)/$(4)/6_final.odb ECO_OUT=$(CURDIR)/build/eco/$(1)/$(2) \
	  openroad -no_init -exit -threads 4 eco/eco_stage.tcl) > build/eco/$(1)/$(2)/eco_stage.log 2>&1 || \
	  { tail -n 20 build/eco/$(1)/$(2)/eco_stage.log; exit 1; }
	$(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk \
	  WORK_HOME=$(CURDIR)/build/eco/$(1)/flow/$(2) FLOW_VARIANT=$(1) PARTITION_VIEWS=$(6) \
	  NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE)' do-6_report do-gds > build/eco/$(1)/$(2)/final.log 2>&1 || \
	  { tail -n 20 build/eco/$(1)/$(2)/final.log; exit 1; }
	cp build/eco/$(1)/flow/$(2)/results/asap7/$(2)/$(1)/6_final.odb \
	  build/eco/$(1)/flow/$(2)/results/asap7/$(2)/$(1)/6_final.gds \
	  build/eco/$(1)/flow/$(2)/results/asap7/$(2)/$(1)/6_final.v build/eco/$(1)/$(2)/
	@grep -h 'FLW-09[67]' build/eco/$(1)/$(2)/eco_stage.log
endef
