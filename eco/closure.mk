# The top's closure stage (Makefile, top-closure), on the top's routed final stage
# It routes only the nets that the edits changed, and the nets whose wires on M1 and M2 lie
# over a new cell, and holds every other wire (eco/hold_route.py). A route of the whole top
# from its guides stalled on the top of commit 3ce0e39 at 253 markers, most of them clock
# root nets against the rails, which no edit had touched. The router's checker then reads the
# whole result, and the held nets in markers beside the new wires are routed too (eco_stage.tcl).
$(eval $(call eco_stage,closure,oit_resolver,flow/scripts/chain_end.tcl flow/scripts/strip_repeaters.tcl flow/scripts/clock_eco.tcl,build/flow/oit_resolver/results/asap7/oit_resolver/6_final,build/flow/oit_resolver/objects/asap7/oit_resolver/6_final/vars.sh,6_final,build/flow/oit_resolver))
closure-oit_resolver-run: export ECO_HOLD_WIRES = 1
closure-oit_resolver-run: export ECO_FREE_OVER_NEW = 1
closure-oit_resolver-run: export ECO_CHECK_ROUTE = 1
