# Sign-off of both revisions as one dependency graph, so that make runs its steps side by
# side: the bank's sign-off and ECO stages beside the sorter's flow, the sorter's sign-off
# beside the top's flow, and A's top sign-off beside B's top ECO.
#
# Each step writes its log to $(SO)/STEP.log and PASS or FAIL to $(SO)/STEP.status, and
# exits 0, so that every step whose flow stages were built runs even when another step
# failed. A flow stage that fails stops only the steps that need it (make -k); the summary
# then lists those steps as NOT RUN, which fails the sign-off as a failed step does.
# A sign-off run passes only on its verdict line SIGNOFF PASS.

SO := build/signoff-steps
# Steps side by side, and cores for each sign-off run: four at a time, the top's run with eight
SIGNOFF_JOBS ?= 4
SO_CORES ?= 4
SO_TOP_CORES ?= 8

# $(1) step, $(2) steps or flow stages it needs, $(3) command
define so_step
.PHONY: so-$(1)
so-$(1): $(2)
	@mkdir -p $(SO) && rm -f $(SO)/$(1).status
	@echo "$$$$(date -u '+%F %T') start $(1)"; \
	if { $(3); } > $(SO)/$(1).log 2>&1; then echo PASS > $(SO)/$(1).status; else echo FAIL > $(SO)/$(1).status; fi; \
	echo "$$$$(date -u '+%F %T') $(1): $$$$(cat $(SO)/$(1).status)"
endef

# A sign-off run, with its log beside its folder; it passes on the verdict SIGNOFF PASS alone,
# since signoff exits 0 on OPEN and PARTIAL too. $(1) configuration, $(2) folder, $(3) cores.
# SIGNOFF_RECORD=--record writes each run's figures into runs/signoff.csv, for a release run
# from a clean checkout whose figures are to be committed (only those of runs that passed).
SIGNOFF_RECORD ?=
so_verdict = mkdir -p $(dir $(2)) && signoff run $(1) --out $(2) -j $(3) $(SIGNOFF_RECORD) > $(2).log 2>&1; grep '^SIGNOFF ' $(2).log | tail -n 1 | tee -a /dev/stderr | grep -q '^SIGNOFF PASS'

# Revision A: the three levels, then the project's own checks. The top's check 'levels' reads
# the partitions' runs, so the top's run comes after theirs.
A_BUILT := bank-final sort-final top-closure
$(eval $(call so_step,oit_bank,bank-final,$(call so_verdict,signoff/oit_bank.toml,build/signoff/oit_bank,$(SO_CORES))))
$(eval $(call so_step,oit_sort,sort-final,$(call so_verdict,signoff/oit_sort.toml,build/signoff/oit_sort,$(SO_CORES))))
$(eval $(call so_step,oit_resolver,top-closure so-oit_bank so-oit_sort,$(call so_verdict,signoff/oit_resolver.toml,build/signoff/oit_resolver,$(SO_TOP_CORES))))
$(eval $(call so_step,scan-shift,$(A_BUILT),$$(MAKE) --no-print-directory scan-shift))
$(eval $(call so_step,four-state,,$$(MAKE) --no-print-directory four-state))
$(eval $(call so_step,flat-timing,so-oit_bank so-oit_sort so-oit_resolver,$$(MAKE) --no-print-directory flat-timing))
$(eval $(call so_step,targets-final,$(A_BUILT),$$(MAKE) --no-print-directory targets-final))
$(eval $(call so_step,clock-report,$(A_BUILT),$$(MAKE) --no-print-directory clock-report))
$(eval $(call so_step,ir-sum,so-oit_bank so-oit_sort so-oit_resolver,$$(MAKE) --no-print-directory ir-sum))

# ECO 1 and ECO 2 each on A's bank, and B (ECO 2 on ECO 1's bank, and on A's top with B's bank views)
$(eval $(call so_step,eco1-oit_bank,bank-final,$$(MAKE) --no-print-directory eco1-oit_bank))
$(eval $(call so_step,eco2-oit_bank,bank-final,$$(MAKE) --no-print-directory eco2-oit_bank))
$(eval $(call so_step,b-oit_bank,so-eco1-oit_bank,$$(MAKE) --no-print-directory b-oit_bank))
$(eval $(call so_step,b-bank-views,so-b-oit_bank,$$(MAKE) --no-print-directory b-bank-views))
# Both patches' tree once, then each level's netlist; the views are the step before
$(eval $(call so_step,b-synth,so-b-bank-views sort-views-6_final,$$(MAKE) --no-print-directory -o b-bank-views b-synth-oit_bank b-synth-oit_resolver))
$(eval $(call so_step,b-oit_resolver,top-closure so-b-bank-views,$$(MAKE) --no-print-directory b-oit_resolver ECO_THREADS=8))
# ECO 1's and ECO 2's own sign-off of the bank alone, each on its own netlist (make signoff-eco)
$(eval $(call so_step,eco1-synth,,$$(MAKE) --no-print-directory eco1-synth-oit_bank))
# ECO 2's tree once, then the bank's netlist and the top's, on ECO 2's bank views
$(eval $(call so_step,eco2-synth,so-eco2-bank-views sort-views-6_final,$$(MAKE) --no-print-directory eco2-synth-oit_bank eco2-synth-oit_resolver))
$(eval $(call so_step,eco1-signoff,so-eco1-oit_bank so-eco1-synth,$(call so_verdict,signoff/eco1/oit_bank.toml,build/signoff-eco1/oit_bank,$(SO_CORES))))
$(eval $(call so_step,eco2-signoff,so-eco2-oit_bank so-eco2-synth,$(call so_verdict,signoff/eco2/oit_bank.toml,build/signoff-eco2/oit_bank,$(SO_CORES))))
# ECO 2 alone on A's top: its top stage on A's closure with ECO 2's bank views, and its sign-off,
# whose check 'levels' reads ECO 2's bank run and the sorter's
$(eval $(call so_step,eco2-bank-views,so-eco2-oit_bank,$$(MAKE) --no-print-directory eco2-bank-views))
$(eval $(call so_step,eco2-oit_resolver,top-closure so-eco2-bank-views,$$(MAKE) --no-print-directory eco2-oit_resolver ECO_THREADS=8))
$(eval $(call so_step,eco2-signoff-oit_resolver,so-eco2-oit_resolver so-eco2-synth so-eco2-signoff so-oit_sort,$(call so_verdict,signoff/eco2/oit_resolver.toml,build/signoff-eco2/oit_resolver,$(SO_TOP_CORES))))
# B's two levels and its checks
$(eval $(call so_step,b-signoff-oit_bank,so-b-oit_bank so-b-synth,$(call so_verdict,signoff/b/oit_bank.toml,build/signoff-b/oit_bank,$(SO_CORES))))
$(eval $(call so_step,b-signoff-oit_resolver,so-b-oit_resolver so-b-synth so-b-signoff-oit_bank so-oit_sort,$(call so_verdict,signoff/b/oit_resolver.toml,build/signoff-b/oit_resolver,$(SO_TOP_CORES))))
$(eval $(call so_step,b-scan-shift,so-b-oit_bank so-b-oit_resolver,$$(MAKE) --no-print-directory b-scan-shift))
$(eval $(call so_step,b-flat-timing,so-b-signoff-oit_bank so-b-signoff-oit_resolver so-oit_sort,$$(MAKE) --no-print-directory b-flat-timing))
$(eval $(call so_step,eco-count,so-eco1-oit_bank so-eco2-oit_bank so-b-oit_bank so-b-oit_resolver,$$(MAKE) --no-print-directory eco-count))
$(eval $(call so_step,eco-count-fault,bank-final,$$(MAKE) --no-print-directory eco-count-fault))

# Hand-off views of each revision (handoff.mk), from the routed databases and their sign-off runs
$(eval $(call so_step,handoff-a,so-oit_bank so-oit_sort so-oit_resolver,$$(MAKE) --no-print-directory handoff-a))
$(eval $(call so_step,handoff-b,so-b-signoff-oit_bank so-b-signoff-oit_resolver so-oit_sort,$$(MAKE) --no-print-directory handoff-b))

# The critical chain (the top's flow, its sign-off and B's top) first, so that make starts it first
SO_A := oit_resolver oit_bank oit_sort scan-shift four-state flat-timing targets-final clock-report ir-sum handoff-a
SO_B := b-signoff-oit_resolver eco1-oit_bank eco2-oit_bank b-oit_bank b-bank-views b-synth b-oit_resolver \
  b-signoff-oit_bank b-scan-shift b-flat-timing eco-count eco-count-fault handoff-b
SO_ECO := eco2-oit_resolver eco2-signoff-oit_resolver eco1-synth eco2-bank-views eco2-synth eco1-signoff eco2-signoff

# The release's sign-off is both revisions' (signoff). Each ECO's own sign-off on A alone
# (signoff-eco: ECO 1's bank, ECO 2's bank and top, with the sorter's run that the top's
# check 'levels' reads) is no part of either revision, and runs apart.
.PHONY: signoff signoff-a signoff-b signoff-eco
signoff: SO_STEPS = $(SO_A) $(SO_B)
signoff-a: SO_STEPS = $(SO_A)
signoff-b: SO_STEPS = $(SO_B)
signoff-eco: SO_STEPS = eco1-oit_bank eco2-oit_bank oit_sort $(SO_ECO)

# Every step of the set, then the summary: one line a step, and the wall time
signoff signoff-a signoff-b signoff-eco:
	@rm -rf $(SO) && mkdir -p $(SO)
	@date -u +%s > $(SO)/start
	@echo "$@ at commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), $(SIGNOFF_JOBS) steps side by side; log $(SO)/make.log"
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix so-,$(SO_STEPS)) > $(SO)/make.log 2>&1; \
	status=0; \
	for step in $(SO_STEPS); do \
	  result=$$(cat $(SO)/$$step.status 2>/dev/null || echo "NOT RUN"); \
	  printf '%-24s %s\n' "$$step" "$$result"; \
	  [ "$$result" = PASS ] || status=1; \
	done | tee $(SO)/summary.txt; \
	grep -q -v ' PASS$$' $(SO)/summary.txt && status=1; \
	elapsed=$$(( $$(date -u +%s) - $$(cat $(SO)/start) )); \
	echo "$@: wall time $$((elapsed / 3600)) h $$((elapsed % 3600 / 60)) min" | tee -a $(SO)/summary.txt; \
	if [ $$status = 0 ]; then echo "$@: every step passed"; else echo "$@: FAIL (see $(SO)/summary.txt)"; fi; \
	exit $$status
