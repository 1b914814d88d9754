# Scan shift simulation of every level, the four-state reset run of the RTL and the bench's
# fixed faults

SCAN_STAGE ?= 6_final
SCAN_SHIFT := python3 scripts/scan/scan_shift.py
SCAN_FAULT := build/checks/scan-fault

.PHONY: scan-shift scan-shift-bank scan-shift-sort scan-shift-top scan-shift-fault four-state four-state-fault \
  bench-faults bench-faults-fault

# One level after another, since each build takes two threads
# The routed top is the closure ECO's result (TOP_FINAL, in the Makefile), with the chain list
# that the closure writes (flow/scripts/chain_end.tcl)
SCAN_TOP_ODB = $(if $(filter 6_final,$(SCAN_STAGE)),--odb $(TOP_FINAL)/6_final.odb --chains $(TOP_FINAL)/scan_chains.txt)

scan-shift:
	@status=0; \
	for level in oit_bank oit_sort; do \
	  $(SCAN_SHIFT) $$level --stage $(SCAN_STAGE) || status=1; \
	done; \
	$(SCAN_SHIFT) oit_resolver --stage $(SCAN_STAGE) $(SCAN_TOP_ODB) || status=1; \
	exit $$status

scan-shift-bank:
	$(SCAN_SHIFT) oit_bank --stage $(SCAN_STAGE)

scan-shift-sort:
	$(SCAN_SHIFT) oit_sort --stage $(SCAN_STAGE)

# The top with both partitions' netlists linked in
scan-shift-top:
	$(SCAN_SHIFT) oit_resolver --stage $(SCAN_STAGE) $(SCAN_TOP_ODB)

# A bank with one flop bypassed, and a chain list one flop short, must both fail
scan-shift-fault:
	@mkdir -p $(SCAN_FAULT)
	@openroad -python -no_init -exit tests/faults/bad_scan_chain.py \
	  build/flow/oit_bank/results/asap7/oit_bank/base/$(SCAN_STAGE).odb \
	  build/flow/oit_bank/reports/asap7/oit_bank/base/scan_chains.txt $(SCAN_FAULT) > $(SCAN_FAULT)/fault.log 2>&1 \
	  || { cat $(SCAN_FAULT)/fault.log; exit 1; }
	@status=0; \
	$(SCAN_SHIFT) oit_bank --stage $(SCAN_STAGE) --odb $(SCAN_FAULT)/oit_bank.odb --out $(SCAN_FAULT)/bypass \
	  > $(SCAN_FAULT)/bypass.log 2>&1 && status=1; \
	$(SCAN_SHIFT) oit_bank --stage $(SCAN_STAGE) --chains $(SCAN_FAULT)/scan_chains.txt --out $(SCAN_FAULT)/short \
	  > $(SCAN_FAULT)/short.log 2>&1 && status=1; \
	grep -q '^chain  1 .* FAIL shift: ' $(SCAN_FAULT)/bypass.log || status=1; \
	grep -q '^chain  0 .* FAIL shift: ' $(SCAN_FAULT)/short.log || status=1; \
	grep -h '^chain\|^FAIL\|^PASS' $(SCAN_FAULT)/bypass.log $(SCAN_FAULT)/short.log; \
	if [ $$status = 0 ]; then echo "scan shift fault: both bad inputs failed, as they must"; \
	else echo "FAIL the scan shift simulation passed a bad input, or failed it for another reason"; fi; \
	exit $$status

# Icarus, because Verilator has no X. The RTL's assertions stand inside ifndef SYNTHESIS,
# and some of them (|=> in the sorter) are beyond Icarus, so they are left out.
FOUR_STATE_OUT ?= build/checks/four-state
FOUR_STATE_RTL ?= rtl
FOUR_STATE_FILES = $(patsubst rtl/%,$(FOUR_STATE_RTL)/%,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('designs/oit_resolver.json'))['files']))"))

four-state:
	@mkdir -p $(FOUR_STATE_OUT)
	@rm -f $(FOUR_STATE_OUT)/four_state.vvp
	@iverilog -g2012 -DSYNTHESIS -s oit_four_state_tb -o $(FOUR_STATE_OUT)/four_state.vvp \
	  $(FOUR_STATE_FILES) sim/*.sv tb/oit_four_state_tb.sv > $(FOUR_STATE_OUT)/compile.log 2>&1 \
	  || { cat $(FOUR_STATE_OUT)/compile.log; echo "BENCH FAIL compile"; exit 1; }
	@vvp -n $(FOUR_STATE_OUT)/four_state.vvp > $(FOUR_STATE_OUT)/run.log 2>&1; status=$$?; \
	grep -v '^VCD\|\$$finish' $(FOUR_STATE_OUT)/run.log; \
	test $$status = 0 && ! grep -q 'BENCH FAIL' $(FOUR_STATE_OUT)/run.log \
	  && [ "$$(grep '^BENCH' $(FOUR_STATE_OUT)/run.log | tail -1)" = "BENCH PASS" ]

four-state-fault:
	python3 tests/faults/four_state_no_reset.py build/checks/four-state-fault

# Faults that the bench must catch at the ports, and a change that it can't see, on which the
# check must fail
BENCH_FAULTS_OUT ?= build/checks/bench-faults

bench-faults:
	python3 scripts/bench_faults.py tests/faults/bench_faults.txt $(BENCH_FAULTS_OUT)

bench-faults-fault:
	@if python3 scripts/bench_faults.py tests/faults/bench_faults_unseen.txt $(BENCH_FAULTS_OUT)-unseen; then \
	  echo "FAIL the bench fault check passed a change that no output shows"; exit 1; \
	else \
	  echo "unseen change: the bench fault check failed, as it must"; \
	fi
