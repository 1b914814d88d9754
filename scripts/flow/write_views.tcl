# Timing view of a partition at one corner, and its abstract
# One corner a session: with several loaded, the fast view took the slow
# corner's clock-to-output, which hides hold misses at the top.
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The level's own constraints without their driving cell, which
# write_timing_model would count into every arc (25 ps on this platform)
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $::env(VIEW_SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
