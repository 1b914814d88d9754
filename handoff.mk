# Hand-off views of each revision and level for chip integration

HANDOFF_OUT ?= build/handoff
HANDOFF_LEVELS := oit_bank oit_sort oit_resolver
export HANDOFF_THREADS ?= 2

# Routed results and sign-off output of each revision. A is the frozen design
# as the flow builds it, B is A after the two ECOs on A's routed databases. The
# ECOs leave the sorter as it is, so B's sorter is A's.
HANDOFF_RESULTS_a ?= $(if $(filter oit_resolver,$(1)),$(TOP_FINAL),build/flow/$(1)/results/asap7/$(1)/base)
HANDOFF_RESULTS_b ?= $(if $(filter oit_sort,$(1)),$(call HANDOFF_RESULTS_a,$(1)),build/eco/b/$(1))
HANDOFF_SIGNOFF_a ?= build/signoff/$(1)
HANDOFF_SIGNOFF_b ?= $(if $(filter oit_sort,$(1)),$(call HANDOFF_SIGNOFF_a,$(1)),build/signoff-b/$(1))

# The sign-off configuration names each mode's SDC files
HANDOFF_CONFIG_a ?= signoff/$(1).toml
HANDOFF_CONFIG_b ?= $(if $(filter oit_sort,$(1)),signoff/$(1).toml,signoff/b/$(1).toml)

# B keeps A's libraries, so both take the corner lists of A's flow
HANDOFF_VARS ?= build/flow/$(1)/objects/asap7/$(1)/$(if $(filter oit_resolver,$(1)),6_final,base)/vars.sh

# The top's timing models stand on the same revision's partition models.
# $(1) revision, $(2) level
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(if $(filter oit_resolver,$(2)),handoff-$(1)-oit_bank handoff-$(1)-oit_sort)
	scripts/handoff/handoff.sh $(1) $(2) $(call HANDOFF_RESULTS_$(1),$(2)) $(call HANDOFF_CONFIG_$(1),$(2)) \
	  $(call HANDOFF_SIGNOFF_$(1),$(2)) $(call HANDOFF_VARS,$(2)) $(HANDOFF_OUT)/$(1)
endef

$(foreach revision,a b,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

.PHONY: handoff handoff-a handoff-b
handoff-a: $(addprefix handoff-a-,$(HANDOFF_LEVELS))
handoff-b: $(addprefix handoff-b-,$(HANDOFF_LEVELS))
handoff: handoff-a handoff-b
