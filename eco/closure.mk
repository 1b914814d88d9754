# The top's closure stage (Makefile, top-closure), on the top's routed final stage
# Every signal net loses its wires and keeps its guides, and the whole top is routed again
# (eco/eco_stage.tcl, ECO_REROUTE_ALL). Started from the routed wires, the route of the new
# top (commit 3ce0e39) stalled at 253 markers, most of them clock root nets against the rails.
# The route that holds every other wire (eco/hold_route.py, ECO_HOLD_WIRES) left end-of-line
# and corner spacing markers against the held wires, which its scratch session does not see.
$(eval $(call eco_stage,closure,oit_resolver,flow/scripts/chain_end.tcl flow/scripts/strip_repeaters.tcl flow/scripts/partition_clock.tcl flow/scripts/clock_eco.tcl flow/scripts/port_setup.tcl,build/flow/oit_resolver/results/asap7/oit_resolver/6_final,build/flow/oit_resolver/objects/asap7/oit_resolver/6_final/vars.sh,6_final,build/flow/oit_resolver))
closure-oit_resolver-run: export ECO_REROUTE_ALL = 1
