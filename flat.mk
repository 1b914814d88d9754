# Flat timing across the levels: the top linked with the four banks and the sorter
FLAT_OUT ?= build/flat
FLAT_RUNS ?= build/signoff

# Each level's routed netlist, parasitics and own sign-off report, by default from its sign-off run
TOP_RUN ?= $(FLAT_RUNS)/oit_resolver
TOP_NETLIST ?= $(TOP_RUN)/layout/final.v
TOP_SPEF_SLOW ?= $(TOP_RUN)/parasitics/SS.spef
TOP_SPEF_FAST ?= $(TOP_RUN)/parasitics/FF.spef
TOP_REPORT ?= $(TOP_RUN)/report.json

BANK_RUN ?= $(FLAT_RUNS)/oit_bank
BANK_NETLIST ?= $(BANK_RUN)/layout/final.v
BANK_SPEF_SLOW ?= $(BANK_RUN)/parasitics/SS.spef
BANK_SPEF_FAST ?= $(BANK_RUN)/parasitics/FF.spef
BANK_REPORT ?= $(BANK_RUN)/report.json

SORT_RUN ?= $(FLAT_RUNS)/oit_sort
SORT_NETLIST ?= $(SORT_RUN)/layout/final.v
SORT_SPEF_SLOW ?= $(SORT_RUN)/parasitics/SS.spef
SORT_SPEF_FAST ?= $(SORT_RUN)/parasitics/FF.spef
SORT_REPORT ?= $(SORT_RUN)/report.json

FLAT_TIMING = python3 scripts/flat_timing.py

FLAT_LEVELS = \
  --level oit_resolver '$(TOP_NETLIST)' '$(TOP_SPEF_SLOW)' '$(TOP_SPEF_FAST)' '$(TOP_REPORT)' \
  --level oit_bank '$(BANK_NETLIST)' '$(BANK_SPEF_SLOW)' '$(BANK_SPEF_FAST)' '$(BANK_REPORT)' \
  --level oit_sort '$(SORT_NETLIST)' '$(SORT_SPEF_SLOW)' '$(SORT_SPEF_FAST)' '$(SORT_REPORT)' \
  $(FLAT_INSTANCES)
FLAT_INSTANCES = --instance u_bank0 oit_bank --instance u_bank1 oit_bank --instance u_sort oit_sort \
  --instance u_bank2 oit_bank --instance u_bank3 oit_bank

FLAT_FUNC = --mode func flow/sdc/func_mode.sdc flow/sdc/oit_resolver.sdc
FLAT_SHIFT = --mode shift flow/sdc/oit_resolver_shift.sdc

.PHONY: flat-timing flat-timing-fault flat-timing-bank flat-timing-placed

flat-timing:
	$(FLAT_TIMING) $(FLAT_OUT)/top $(FLAT_LEVELS) $(FLAT_FUNC) $(FLAT_SHIFT)

# Seen failing: u_bank2 without its parasitics, and the core clock at 500 ps
flat-timing-fault:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	if $(FLAT_TIMING) $(FLAT_OUT)/fault-parasitics $(FLAT_LEVELS) $(FLAT_FUNC) --corner slow \
	    --leave-out u_bank2 > $(FLAT_OUT)/fault-parasitics.log 2>&1; then \
	  echo "FAIL flat timing passed with the parasitics of u_bank2 left out"; status=1; \
	elif grep -q '^FAIL func/slow: [1-9][0-9]* drivers have no parasitics' $(FLAT_OUT)/fault-parasitics.log \
	    && grep -q 'u_bank2/' $(FLAT_OUT)/fault-parasitics/func/slow/unannotated.txt; then \
	  echo "u_bank2 without parasitics: flat timing failed on unannotated nets, as it must"; \
	else \
	  echo "FAIL u_bank2 without parasitics: flat timing failed, but not on the nets of u_bank2"; \
	  tail -5 $(FLAT_OUT)/fault-parasitics.log; status=1; \
	fi; \
	if $(FLAT_TIMING) $(FLAT_OUT)/fault-period $(FLAT_LEVELS) --corner slow \
	    --mode func flow/sdc/func_mode.sdc flow/sdc/oit_resolver.sdc tests/faults/flat_period.sdc \
	    > $(FLAT_OUT)/fault-period.log 2>&1; then \
	  echo "FAIL flat timing passed with a 500 ps core clock"; status=1; \
	elif grep -q '^FAIL [1-9][0-9]* endpoints have negative slack' $(FLAT_OUT)/fault-period.log; then \
	  echo "core clock at 500 ps: flat timing failed on negative slack, as it must"; \
	else \
	  echo "FAIL core clock at 500 ps: flat timing failed, but not on negative slack"; \
	  tail -5 $(FLAT_OUT)/fault-period.log; status=1; \
	fi; \
	exit $$status

# The bank alone, against its own sign-off figures
flat-timing-bank:
	$(FLAT_TIMING) $(FLAT_OUT)/bank \
	  --level oit_bank '$(BANK_NETLIST)' '$(BANK_SPEF_SLOW)' '$(BANK_SPEF_FAST)' '$(BANK_REPORT)' \
	  --mode func flow/sdc/func_mode.sdc flow/sdc/oit_bank.sdc --mode shift flow/sdc/oit_bank_shift.sdc

# The placed netlists, with no parasitics and no reports, so this always fails.
# It shows that the levels link and that the constraints and reports read.
FLAT_PLACED = $(foreach level,oit_resolver oit_bank oit_sort,$(FLAT_OUT)/placed/$(level).v)

define flat_placed
$(FLAT_OUT)/placed/$(1).v: build/flow/$(1)/results/asap7/$(1)/base/3_place.odb
	@mkdir -p $$(dir $$@)
	echo 'read_db $$<; write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $$@' | openroad -no_init -no_splash -threads 2
endef
$(foreach level,oit_resolver oit_bank oit_sort,$(eval $(call flat_placed,$(level))))

flat-timing-placed: $(FLAT_PLACED)
	$(FLAT_TIMING) $(FLAT_OUT)/placed \
	  --level oit_resolver $(FLAT_OUT)/placed/oit_resolver.v '' '' '' \
	  --level oit_bank $(FLAT_OUT)/placed/oit_bank.v '' '' '' \
	  --level oit_sort $(FLAT_OUT)/placed/oit_sort.v '' '' '' \
	  $(FLAT_INSTANCES) $(FLAT_FUNC) $(FLAT_SHIFT)
