# Cells that each ECO adds, moves or resizes per partition, counted against revision A's
# routed database. The customer allows 300 a partition; fill, decap and taps do not count.

ECO_COUNT_OUT := build/eco/count
ECO_COUNT_LIMIT := 300
ECO_COUNT_CHECK = openroad -python -no_init -exit scripts/eco_count.py
ECO_COUNT_BANK := build/flow/oit_bank/results/asap7/oit_bank/base/6_final.odb

# Entries name:level:start_odb:eco_odb
ECO_COUNT_TOP := build/flow/oit_resolver/results/asap7/oit_resolver/closure/6_final.odb
ECO_COUNT_PAIRS ?= eco1:oit_bank:$(ECO_COUNT_BANK):build/eco/eco1/oit_bank/6_final.odb \
  eco2:oit_bank:$(ECO_COUNT_BANK):build/eco/eco2/oit_bank/6_final.odb \
  b:oit_bank:$(ECO_COUNT_BANK):build/eco/b/oit_bank/6_final.odb \
  b:oit_resolver:$(ECO_COUNT_TOP):build/eco/b/oit_resolver/6_final.odb

.PHONY: eco-count eco-count-fault

# Every pair runs, and a pair whose count stops without a summary line fails
eco-count:
	@mkdir -p $(ECO_COUNT_OUT)
	@status=0; \
	for pair in $(ECO_COUNT_PAIRS); do \
	  set -- $$(echo "$$pair" | tr ':' ' '); \
	  if [ $$# != 4 ]; then echo "FAIL $$pair: not name:level:start_odb:eco_odb"; status=1; continue; fi; \
	  log=$(ECO_COUNT_OUT)/$$1-$$2.log; \
	  $(ECO_COUNT_CHECK) $$2 $$3 $$4 --limit $(ECO_COUNT_LIMIT) > $$log 2>&1; result=$$?; \
	  summary=$$(grep "^$$2: " $$log); \
	  if [ -z "$$summary" ]; then \
	    echo "$$1 $$2: FAIL the count stopped without a summary (exit $$result), see $$log"; status=1; \
	    grep -m 1 -E 'what\(\)|ERROR|Error' $$log; \
	  else \
	    echo "$$1 $$summary"; \
	    [ $$result = 0 ] && [ "$${summary%: PASS}" != "$$summary" ] || status=1; \
	  fi; \
	done; \
	exit $$status

# Revision A's bank with 301 cells moved must fail on the limit, and for no other reason
ECO_COUNT_FAULT := $(ECO_COUNT_OUT)/fault

eco-count-fault:
	@mkdir -p $(ECO_COUNT_FAULT)
	@openroad -python -no_init -exit tests/faults/bad_eco.py $(ECO_COUNT_BANK) $(ECO_COUNT_FAULT)/oit_bank.odb \
	  > $(ECO_COUNT_FAULT)/bad_eco.log 2>&1 || { cat $(ECO_COUNT_FAULT)/bad_eco.log; echo "FAIL bad ECO: no bad database"; exit 1; }
	@status=0; \
	$(ECO_COUNT_CHECK) oit_bank $(ECO_COUNT_BANK) $(ECO_COUNT_FAULT)/oit_bank.odb --limit $(ECO_COUNT_LIMIT) \
	  > $(ECO_COUNT_FAULT)/count.log 2>&1 && status=1; \
	grep '^oit_bank: ' $(ECO_COUNT_FAULT)/count.log || tail -n 5 $(ECO_COUNT_FAULT)/count.log; \
	over=$$(sed -n 's/^oit_bank: .*, \([0-9]* of [0-9]*\): FAIL$$/\1/p' $(ECO_COUNT_FAULT)/count.log); \
	[ -n "$$over" ] || status=1; \
	if [ $$status = 0 ]; then echo "bad ECO: the count failed, as it must ($$over)"; \
	else echo "FAIL bad ECO: the count passed the bad database, or failed it for another reason"; fi; \
	exit $$status
