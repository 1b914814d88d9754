# Test command: model, the ECOs' patched trees, bench, coverage and mutants at every level,
# the bench's fixed faults, the flow through placement, the placed-design checks and signoff's
# early run on every level

SIGNOFF_CI := build/ci
LEVELS := oit_bank oit_sort oit_resolver

# CI places the top on the partitions' placed views, in a flow variant of its own
variant = $$([ $$level = oit_resolver ] && echo 3_place || echo base)

.PHONY: test test-model test-eco-trees test-function test-flow test-early test-targets

# The function checks run beside the flow, which leaves most cores idle while
# it places one level after another. They run at a lower priority: the flow is the longer
# path, and in a CI run of commit ef6bdb6 the sorter's synthesis, 4.5 minutes of CPU, took
# 27 minutes beside the three levels' function checks at equal priority
test: test-model test-eco-trees
	@mkdir -p $(SIGNOFF_CI)
	@$(MAKE) --no-print-directory test-function > $(SIGNOFF_CI)/test-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory test-early test-targets; flow=$$?; \
	wait $$function; function=$$?; \
	cat $(SIGNOFF_CI)/test-function.log; \
	if [ $$flow != 0 ] || [ $$function != 0 ]; then echo "test: flow $$flow, function $$function"; exit 1; fi
	@echo "test: 6 passed, 0 failed"

test-model:
	@mkdir -p $(SIGNOFF_CI)
	@python3 -m unittest discover -s model > $(SIGNOFF_CI)/model.log 2>&1 || { cat $(SIGNOFF_CI)/model.log; exit 1; }
	@tail -n 3 $(SIGNOFF_CI)/model.log
	python3 model/gen_cases.py --check

# The three patched trees of the ECOs (ECO 1 alone, ECO 2 alone, and B: ECO 1 then ECO 2), each
# patch applied exactly to the current sources, and the test cases generated again in each
# tree, so that a change to the base sources that moves a patch's context fails here
test-eco-trees:
	@mkdir -p $(SIGNOFF_CI)
	@status=0; \
	for tree in eco1 eco2 b; do \
	  if $(MAKE) --no-print-directory $$tree-tree > $(SIGNOFF_CI)/$$tree-tree.log 2>&1 && \
	    (cd build/eco/$$tree/tree && python3 model/gen_cases.py --check) >> $(SIGNOFF_CI)/$$tree-tree.log 2>&1; then \
	    echo "PASS $$tree-tree: the patches apply exactly and the cases match"; \
	  else \
	    echo "FAIL $$tree-tree:"; grep -E 'FAILED|rej|Error|mismatch|differ' $(SIGNOFF_CI)/$$tree-tree.log | head -n 10; status=1; \
	  fi; \
	done; \
	exit $$status

# Lock, design, bench, coverage and mutants, the three levels side by side, and the bench's
# fixed faults beside them
test-function:
	@mkdir -p $(SIGNOFF_CI)
	@status=0; \
	for level in $(LEVELS); do \
	  nice -n 10 signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_CI)/function/$$level > $(SIGNOFF_CI)/function-$$level.log 2>&1 & \
	done; \
	nice -n 10 $(MAKE) --no-print-directory bench-faults BENCH_FAULTS_OUT=$(SIGNOFF_CI)/bench-faults \
	  > $(SIGNOFF_CI)/bench-faults.log 2>&1 & \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(SIGNOFF_CI)/function-$$level.log; \
	  grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_CI)/function-$$level.log || status=1; \
	done; \
	grep -E '^(PASS|FAIL) |^bench faults' $(SIGNOFF_CI)/bench-faults.log || status=1; \
	grep -qE '^bench faults: ([0-9]+) of \1 caught' $(SIGNOFF_CI)/bench-faults.log || status=1; \
	exit $$status

# The flow through placement of every level, with the bank's placed-design checks
# The two partitions go side by side, and so do their views for the top; the flow's own steps
# run one after another
test-flow:
	@mkdir -p $(SIGNOFF_CI)
	@$(MAKE) bank-place > $(SIGNOFF_CI)/bank-place.log 2>&1 & bank=$$!; \
	$(MAKE) sort-place > $(SIGNOFF_CI)/sort-place.log 2>&1; sort=$$?; \
	wait $$bank; bank=$$?; \
	tail -n 3 $(SIGNOFF_CI)/bank-place.log $(SIGNOFF_CI)/sort-place.log; \
	test $$bank = 0 -a $$sort = 0
	$(MAKE) -j2 top-place PARTITION_VIEWS=3_place
	$(MAKE) flow-ci

# The three levels side by side
test-early: test-flow
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/flow/$$level/results/asap7/$$level/$(variant)/3_place.odb $$([ $$level = oit_resolver ] && echo -D views=3_place) \
	    --out $(SIGNOFF_CI)/early/$$level > $(SIGNOFF_CI)/early-$$level.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for level in $(LEVELS); do \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(SIGNOFF_CI)/early-$$level.log; \
	  grep -q '^SIGNOFF PARTIAL' $(SIGNOFF_CI)/early-$$level.log || status=1; \
	done; \
	exit $$status

# Floorplan and scan targets of every placed level, and the check seen failing on a bad bank
# and on a top whose chain ends on a synchronizer's first stage
CHECK_TARGETS = openroad -python -no_init -exit scripts/check_targets.py

test-targets: test-flow
	@status=0; \
	for level in $(LEVELS); do \
	  $(CHECK_TARGETS) $$level build/flow/$$level/results/asap7/$$level/$(variant)/3_place.odb \
	    build/flow/$$level/objects/asap7/$$level/$(variant)/vars.sh > $(SIGNOFF_CI)/targets-$$level.log 2>&1 || status=1; \
	  grep -E '^  |^FAIL|^oit_' $(SIGNOFF_CI)/targets-$$level.log; \
	done; \
	openroad -python -no_init -exit tests/faults/bad_floorplan.py build/flow/oit_bank/results/asap7/oit_bank/base/3_place.odb \
	  $(SIGNOFF_CI)/bad_bank.odb > $(SIGNOFF_CI)/bad_bank.log 2>&1 || status=1; \
	if $(CHECK_TARGETS) oit_bank $(SIGNOFF_CI)/bad_bank.odb build/flow/oit_bank/objects/asap7/oit_bank/base/vars.sh \
	    > $(SIGNOFF_CI)/targets-bad.log 2>&1; then \
	  echo "FAIL the target check passed a bank with a turned macro, a moved pin and a cut chain"; status=1; \
	else \
	  echo "bad bank: the target check failed, as it must ($$(grep -c '^FAIL' $(SIGNOFF_CI)/targets-bad.log) failures)"; \
	fi; \
	openroad -python -no_init -exit tests/faults/bad_chain_end.py build/flow/oit_resolver/results/asap7/oit_resolver/3_place/3_place.odb \
	  $(SIGNOFF_CI)/bad_top.odb > $(SIGNOFF_CI)/bad_top.log 2>&1 || status=1; \
	$(CHECK_TARGETS) oit_resolver $(SIGNOFF_CI)/bad_top.odb build/flow/oit_resolver/objects/asap7/oit_resolver/3_place/vars.sh \
	  > $(SIGNOFF_CI)/targets-bad-top.log 2>&1; \
	if grep -q "^FAIL scan: chain 12 ends on a synchronizer's first stage" $(SIGNOFF_CI)/targets-bad-top.log; then \
	  echo "bad top: the target check failed on a chain that ends on a synchronizer's first stage, as it must"; \
	else \
	  echo "FAIL the target check passed a top whose chain 12 ends on a synchronizer's first stage"; cat $(SIGNOFF_CI)/bad_top.log; status=1; \
	fi; \
	exit $$status
