# ECO 2 of revision B: each bank's drop strobe and the top's DROP_COUNT. Revision A's
# sources stay as committed, and the ECO's changes are a patch on a copy of them.

ECO2 := build/eco/eco2
ECO2_TREE := $(ECO2)/tree
ECO2_SOURCES := rtl model tb tests sim flow/sdc signoff designs
ECO2_LEVELS := oit_bank oit_resolver
ECO2_JOBS ?= 2

.PHONY: eco2-tree eco2-function

# A fresh copy each time. The patch must apply exactly, with no fuzz and no rejected hunk.
eco2-tree:
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)/flow
	for source in $(ECO2_SOURCES); do cp -r $$source $(ECO2_TREE)/$$source; done
	patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - -d $(ECO2_TREE) < eco/eco2/rtl.patch
	python3 -c "$$ECO2_DESIGNS" $(ECO2_TREE) $(ECO2)/designs

# The patched design files name their sources from the repository's root. Sign-off runs from
# the root, so its copies name them inside the tree, and each run reads the tree's cases.
define ECO2_DESIGNS
import json, os, sys

tree, out = sys.argv[1:]

def moved(value):
    if isinstance(value, dict):
        return {key: moved(entry) for key, entry in value.items()}
    if isinstance(value, list):
        return [moved(entry) for entry in value]
    if isinstance(value, str) and os.path.exists(os.path.join(tree, value)):
        return os.path.join(tree, value)
    return value

os.makedirs(out, exist_ok=True)
for level in ("oit_bank", "oit_resolver"):
    with open(os.path.join(tree, "designs", level + ".json")) as handle:
        design = moved(json.load(handle))
    bench = design["bench"]
    bench["plusargs"] = [f"{runs} +cases={tree}/tests/cases" for runs in bench["plusargs"]]
    with open(os.path.join(out, level + ".json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
endef
export ECO2_DESIGNS

# Lock, design, bench, coverage and mutants of the patched bank and top, as test-function runs
# them for A. The levels go one after the other to keep to two cores.
eco2-function: eco2-tree
	@status=0; \
	for level in $(ECO2_LEVELS); do \
	  signoff run signoff/eco2/$$level.toml --only lock,design,bench,coverage,mutants -j $(ECO2_JOBS) \
	    --out $(ECO2)/function/$$level > $(ECO2)/function-$$level.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF' $(ECO2)/function-$$level.log; \
	  grep -q '^SIGNOFF PARTIAL' $(ECO2)/function-$$level.log || status=1; \
	done; \
	exit $$status

# The netlist ECO on revision A's routed bank, routed, with its final report and GDS. The top's
# ECO needs the bank's views with the sts_drop pin, written from that result.
# Its configuration holds M6 and V5 as they were, for a stepping that changes the lower masks
# alone: the stage routes only the nets whose pins changed and keeps every other wire
# (eco/hold_route.py). A route of the whole bank moved 23 clock vias on V5 with no edit at all.
$(eval $(call eco_stage,eco2,oit_bank,eco/eco2/bank.tcl,build/flow/oit_bank/results/asap7/oit_bank/base,build/flow/oit_bank/objects/asap7/oit_bank/base/vars.sh,base,,,build/flow/oit_bank/stamps/final))
eco2-oit_bank-run: export ECO_HOLD_WIRES = 1

$(eval $(call eco_synth,eco2,oit_bank,$(ECO2_TREE),eco2-tree))
$(eval $(call eco_synth,eco2,oit_resolver,$(ECO2_TREE),eco2-tree,PARTITION_VIEWS=eco2))

.PHONY: eco2-bank-views
eco2-bank-views:
	VIEW_RESULTS=$(CURDIR)/build/eco/eco2/flow/oit_bank/results/asap7/oit_bank/eco2 \
	  scripts/flow/write_views.sh oit_bank 6_final $(CURDIR)/build/flow/oit_bank/views/eco2
	rm -rf build/flow/oit_sort/views/eco2 && mkdir -p build/flow/oit_sort/views
	ln -s 6_final build/flow/oit_sort/views/eco2

# The top's netlist ECO on A's routed top, without ECO 1, on ECO 2's bank views and GDS
ECO2_TOP_FLOW := ADDITIONAL_GDS="$(CURDIR)/build/eco/eco2/oit_bank/6_final.gds $(CURDIR)/build/flow/oit_sort/results/asap7/oit_sort/base/6_final.gds"
$(eval $(call eco_stage,eco2,oit_resolver,eco/eco2/top.tcl,$(TOP_FINAL),build/flow/oit_resolver/objects/asap7/oit_resolver/6_final/vars.sh,eco2,,$(ECO2_TOP_FLOW),build/flow/oit_resolver/stamps/6_final/closure build/eco/eco2/oit_bank.stamp))
eco2-oit_resolver eco2-oit_resolver-run: export ECO2_BANK_LEF = $(CURDIR)/build/flow/oit_bank/views/eco2/oit_bank.lef
# Every signal net loses its wires and keeps its guides, and the whole top is routed again, as
# in A's closure (eco/eco_stage.tcl, ECO_REROUTE_ALL). The held route (eco/hold_route.py) did
# not settle on A's closure: 92, 84, 58 and 78 markers beside its new wires in four rounds.
eco2-oit_resolver-run: export ECO_REROUTE_ALL = 1
