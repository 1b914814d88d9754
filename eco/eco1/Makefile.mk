# ECO 1 of revision B: the bank forwards the node pointer that A2 has just allocated.
# Revision A's sources stay as committed, so the ECO's RTL, model and test changes are
# applied as a patch to a copy of them.

ECO1 := build/eco/eco1
ECO1_TREE := $(ECO1)/tree
ECO1_SOURCES := rtl model tb tests sim flow/sdc signoff

# Cores for signoff; empty leaves its own default
ECO1_JOBS ?=

.PHONY: eco1-tree eco1-function

# The patch must apply exactly, with no fuzz and no reversed or rejected hunk
eco1-tree:
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)/flow
	for source in $(ECO1_SOURCES); do cp -r $$source $(ECO1_TREE)/$$source; done
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(ECO1_TREE) < eco/eco1/rtl.patch

# Lock, design, bench, coverage and mutants of the patched bank, as test-function runs them for A
eco1-function: eco1-tree
	@status=0; \
	signoff run signoff/eco1/oit_bank.toml --only lock,design,bench,coverage,mutants $(if $(ECO1_JOBS),-j $(ECO1_JOBS)) \
	  --out $(ECO1)/function > $(ECO1)/function.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(ECO1)/function.log; \
	grep -q '^SIGNOFF PARTIAL' $(ECO1)/function.log || status=1; \
	exit $$status

# The patched RTL synthesized, for sign-off's size and equivalence checks
$(eval $(call eco_synth,eco1,oit_bank,$(ECO1_TREE),eco1-tree))

# The netlist ECO on revision A's routed bank, routed, with its final report and GDS
$(eval $(call eco_stage,eco1,oit_bank,eco/eco1/bank.tcl,build/flow/oit_bank/results/asap7/oit_bank/base,build/flow/oit_bank/objects/asap7/oit_bank/base/vars.sh,base,,,build/flow/oit_bank/stamps/final))
