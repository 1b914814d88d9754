# Resolver top, flow constraints
# The flow places and repairs against the functional sign-off constraints,
# with two additions that only the flow needs.
# The flow copies this file into its results, so the path comes from the configuration
source $::env(OIT_SIGNOFF_SDC)

# Test controls
# Sign-off holds scan_en and test_mode constant in both modes, so no path
# from them is ever timed there. Timed here at the core clock from a zero
# delay, scan_en into the partitions set the flow's worst setup paths (-220 ps
# after global routing), ahead of every path that sign-off times. The scan and
# functional paths behind them stay timed, because the pins are not held
# constant in the flow.
set_false_path -from $controls

# Clock gates before the tree
# The tree clocks each clock gate ahead of the registers by the depth of the
# gated branch below it, about 160 ps here. Until the tree stands, the gates'
# clock pins get that latency, so that placement and its repair see the
# enable paths as the tree will make them. The tree's propagated arrivals then
# replace it.
set gate_clock_pins {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  lappend gate_clock_pins [get_pins [get_full_name $gate]/CLK]
}
if {[info exists ::clock_tree_built]} {
  unset_clock_latency $gate_clock_pins
} else {
  set_clock_latency -160 $gate_clock_pins
}
