# Target checks of the routed levels that signoff does not measure

FLOW_HOME ?= /opt/orfs/flow
TARGET_LEVELS := oit_bank oit_sort oit_resolver
TARGETS_OUT := build/targets
SIGNOFF_OUT ?= build/signoff
TARGET_CHECK = openroad -python -no_init -exit scripts/check_targets.py
# The top is built in a flow variant named after the stage of the partition views it stands on
level_variant = $(if $(filter oit_resolver,$(1)),$(or $(PARTITION_VIEWS),6_final),base)
# The routed top is the closure ECO's result on the 6_final variant (TOP_FINAL, in the Makefile)
level_results = $(if $(filter oit_resolver,$(1)),$(if $(filter 6_final,$(call level_variant,$(1))),$(TOP_FINAL),build/flow/$(1)/results/asap7/$(1)/$(call level_variant,$(1))),build/flow/$(1)/results/asap7/$(1)/base)
level_vars = build/flow/$(1)/objects/asap7/$(1)/$(call level_variant,$(1))/vars.sh

# One level's clock tree at one corner, in a session of its own.
# $(1) level, $(2) corner, $(3) parasitics, $(4) report
clock_report = (set -a && FLOW_HOME=$(FLOW_HOME) && . $(call level_vars,$(1)) && \
  LEVEL=$(1) CORNER=$(2) ODB_FILE=$(call level_results,$(1))/6_final.odb SPEF_FILE=$(3) \
  SDC_FILE=flow/sdc/$(1).sdc REPORT=$(4) && set +a && \
  openroad -exit -no_init -threads 2 scripts/clock_report.tcl)

.PHONY: targets-final clock-report ir-sum targets-fault

# Cells, wiring, channels, pins and scan on every routed level
targets-final:
	@mkdir -p $(TARGETS_OUT)/final
	@status=0; \
	$(foreach level,$(TARGET_LEVELS), \
	if [ -f $(call level_results,$(level))/6_final.odb ]; then \
	  $(TARGET_CHECK) $(level) $(call level_results,$(level))/6_final.odb $(call level_vars,$(level)) \
	    > $(TARGETS_OUT)/final/$(level).log 2>&1 || status=1; \
	  grep -E '^  |^FAIL|^oit_' $(TARGETS_OUT)/final/$(level).log || tail -n 5 $(TARGETS_OUT)/final/$(level).log; \
	else \
	  echo "FAIL $(level): no routed database $(call level_results,$(level))/6_final.odb"; status=1; \
	fi;) \
	exit $$status

# Insertion delay and skew of every level at the slow and the fast corner
clock-report:
	@mkdir -p $(TARGETS_OUT)/clock
	@status=0; \
	$(foreach level,$(TARGET_LEVELS),$(foreach corner,slow fast, \
	$(call clock_report,$(level),$(corner),$(call level_results,$(level))/6_final.spef,$(TARGETS_OUT)/clock/$(level).$(corner).txt) \
	  > $(TARGETS_OUT)/clock/$(level).$(corner).log 2>&1 \
	  && cat $(TARGETS_OUT)/clock/$(level).$(corner).txt \
	  || { status=1; echo "FAIL clock report of $(level) at $(corner):"; grep -E '^FAIL|rror' $(TARGETS_OUT)/clock/$(level).$(corner).log; }; \
	echo;)) \
	exit $$status

# Partition drops added to the top's, from the levels' signoff ir files
ir-sum:
	@mkdir -p $(TARGETS_OUT)
	python3 scripts/ir_sum.py --signoff $(SIGNOFF_OUT) --report $(TARGETS_OUT)/ir_sum.txt

# Each check above seen failing on a bad input: a bad routed bank and top, a missing
# SPEF, and ir files with a drop over the limit, one file missing and one row cut short
IR_FAULTS := over:in.all,.over missing:no.file garbled:line.[0-9]

targets-fault:
	@mkdir -p $(TARGETS_OUT)/fault
	@status=0; \
	$(foreach level,oit_bank oit_resolver, \
	if ! openroad -python -no_init -exit tests/faults/bad_routing.py $(call level_results,$(level))/6_final.odb \
	    $(TARGETS_OUT)/fault/$(level).odb > $(TARGETS_OUT)/fault/bad-$(level).log 2>&1; then \
	  echo "FAIL no bad $(level) made: $$(tail -n 1 $(TARGETS_OUT)/fault/bad-$(level).log)"; status=1; \
	elif $(TARGET_CHECK) $(level) $(TARGETS_OUT)/fault/$(level).odb $(call level_vars,$(level)) \
	    > $(TARGETS_OUT)/fault/targets-$(level).log 2>&1; then \
	  echo "FAIL the target check passed the bad $(level)"; status=1; \
	else \
	  for item in slvt wires supply $(if $(filter oit_resolver,$(level)),vias); do \
	    if grep -q "^FAIL $$item:" $(TARGETS_OUT)/fault/targets-$(level).log; then \
	      echo "bad $(level): $$(grep -m 1 "^FAIL $$item:" $(TARGETS_OUT)/fault/targets-$(level).log), as it must"; \
	    else \
	      echo "FAIL the target check missed the $$item fault of the bad $(level)"; status=1; \
	    fi; \
	  done; \
	fi;) \
	if $(call clock_report,oit_bank,slow,$(TARGETS_OUT)/fault/missing.spef,$(TARGETS_OUT)/fault/clock.txt) \
	    > $(TARGETS_OUT)/fault/clock.log 2>&1; then \
	  echo "FAIL the clock report ran without its SPEF"; status=1; \
	elif grep -q "^FAIL clock report: no file .*missing.spef" $(TARGETS_OUT)/fault/clock.log; then \
	  echo "missing SPEF: $$(grep -m 1 '^FAIL' $(TARGETS_OUT)/fault/clock.log), as it must"; \
	else \
	  echo "FAIL the clock report failed other than on the missing SPEF: $$(grep -m 1 'FAIL\|rror' $(TARGETS_OUT)/fault/clock.log)"; status=1; \
	fi; \
	for entry in $(IR_FAULTS); do \
	  fault=$${entry%%:*}; reason=$${entry#*:}; \
	  if ! python3 tests/faults/bad_ir.py $(SIGNOFF_OUT) $(TARGETS_OUT)/fault/ir-$$fault $$fault \
	      > $(TARGETS_OUT)/fault/ir-$$fault.log 2>&1; then \
	    echo "FAIL no $$fault ir fault made: $$(tail -n 1 $(TARGETS_OUT)/fault/ir-$$fault.log)"; status=1; \
	  elif python3 scripts/ir_sum.py --signoff $(TARGETS_OUT)/fault/ir-$$fault --report $(TARGETS_OUT)/fault/ir-$$fault.txt \
	      >> $(TARGETS_OUT)/fault/ir-$$fault.log 2>&1; then \
	    echo "FAIL the IR drop sum passed the $$fault fault"; status=1; \
	  elif grep -q "^FAIL .*$$reason" $(TARGETS_OUT)/fault/ir-$$fault.log; then \
	    echo "ir $$fault: $$(grep -m 1 "^FAIL .*$$reason" $(TARGETS_OUT)/fault/ir-$$fault.log), as it must"; \
	  else \
	    echo "FAIL the IR drop sum failed the $$fault fault for another reason"; status=1; \
	  fi; \
	done; \
	exit $$status
