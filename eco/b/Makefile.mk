# Revision B: ECO 1 and then ECO 2 on revision A's routed databases
# ECO 2's bank script runs on ECO 1's routed bank, and the top's on A's top with B's bank views.

B := build/eco/b
B_TREE := $(B)/tree
B_SOURCES := rtl model tb tests sim flow/sdc signoff designs

.PHONY: b-tree b-bank-views b-function b-scan-shift b-flat-timing

# Both patches in order, each exactly, with no fuzz and no rejected hunk
b-tree:
	rm -rf $(B_TREE)
	mkdir -p $(B_TREE)/flow
	for source in $(B_SOURCES); do cp -r $$source $(B_TREE)/$$source; done
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(B_TREE) < eco/eco1/rtl.patch
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(B_TREE) < eco/eco2/rtl.patch
	python3 -c "$$ECO2_DESIGNS" $(B_TREE) $(B)/designs

# Lock, design, bench, coverage and mutants of B's bank and top
b-function: b-tree
	@status=0; \
	for level in oit_bank oit_resolver; do \
	  signoff run signoff/b/$$level.toml --only lock,design,bench,coverage,mutants -j $(ECO2_JOBS) \
	    --out $(B)/function/$$level > $(B)/function-$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(B)/function-$$level.log; \
	  grep -q '^SIGNOFF PARTIAL' $(B)/function-$$level.log || status=1; \
	done; \
	exit $$status

$(eval $(call eco_synth,b,oit_bank,$(B_TREE),b-tree))
$(eval $(call eco_synth,b,oit_resolver,$(B_TREE),b-tree b-bank-views,PARTITION_VIEWS=b))

# ECO 2's bank netlist ECO on ECO 1's routed bank
$(eval $(call eco_stage,b,oit_bank,eco/eco2/bank.tcl,build/eco/eco1/flow/oit_bank/results/asap7/oit_bank/eco1,build/flow/oit_bank/objects/asap7/oit_bank/base/vars.sh,base,,,build/eco/eco1/oit_bank.stamp))

# B's bank views for the top, beside A's, with the sorter's views of A
b-bank-views:
	VIEW_RESULTS=$(CURDIR)/build/eco/b/flow/oit_bank/results/asap7/oit_bank/b \
	  scripts/flow/write_views.sh oit_bank 6_final $(CURDIR)/build/flow/oit_bank/views/b
	rm -rf build/flow/oit_sort/views/b && mkdir -p build/flow/oit_sort/views
	ln -s 6_final build/flow/oit_sort/views/b

# ECO 2's top netlist ECO on A's routed top, on B's bank views and GDS. The top script checks
# the bank's new pin in B's LEF against the slot it derives.
B_TOP_FLOW := ADDITIONAL_GDS="$(CURDIR)/build/eco/b/oit_bank/6_final.gds $(CURDIR)/build/flow/oit_sort/results/asap7/oit_sort/base/6_final.gds"
$(eval $(call eco_stage,b,oit_resolver,eco/eco2/top.tcl,$(TOP_FINAL),build/flow/oit_resolver/objects/asap7/oit_resolver/6_final/vars.sh,b,,$(B_TOP_FLOW),build/flow/oit_resolver/stamps/6_final/closure build/eco/b/oit_bank.stamp))
b-oit_resolver b-oit_resolver-run: export ECO2_BANK_LEF = $(CURDIR)/build/flow/oit_bank/views/b/oit_bank.lef
# Every signal net loses its wires and keeps its guides, and the whole top is routed again, as
# in A's closure (eco/eco_stage.tcl, ECO_REROUTE_ALL). The held route (eco/hold_route.py) did
# not settle on A's closure: 92, 84, 58 and 78 markers beside its new wires in four rounds.
b-oit_resolver-run: export ECO_REROUTE_ALL = 1

# Scan shift through B's chains, which the ECOs lengthen; the top links B's bank
b-scan-shift:
	@status=0; \
	python3 scripts/scan/scan_shift.py oit_bank --odb build/eco/b/oit_bank/6_final.odb \
	  --chains build/eco/b/oit_bank/scan_chains.txt --out build/checks/scan/b-oit_bank || status=1; \
	python3 scripts/scan/scan_shift.py oit_resolver --odb build/eco/b/oit_resolver/6_final.odb \
	  --chains build/eco/b/oit_resolver/scan_chains.txt \
	  --partition oit_bank=build/eco/b/oit_bank/6_final.odb,build/eco/b/oit_bank/scan_chains.txt \
	  --out build/checks/scan/b-oit_resolver || status=1; \
	exit $$status

# Flat timing of B: B's top and banks with A's sorter
b-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=build/flat-b TOP_RUN=build/signoff-b/oit_resolver \
	  BANK_RUN=build/signoff-b/oit_bank SORT_RUN=build/signoff/oit_sort

# Revision B from A's routed databases to sign-off (ECO 1's bank, ECO 2 on it and on A's top,
# sign-off of B's bank and top, and the checks that the ECOs call for) is 'make signoff-b',
# a part of the sign-off graph in signoff.mk.
