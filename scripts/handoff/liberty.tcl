# Timing model of one routed level at one corner
# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output, which hides hold misses at the level above.
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# A driver with no load (an unread port, a spare SRAM output, a tree's dummy
# load) has no wire to extract
proc unloaded {name} {
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? [sta::get_port_pin_error pin $port] : [get_pins -quiet $name]}]
  if {[llength $pin] != 1 || [get_full_name $pin] ne [string map {\\ {}} $name]} {
    return 0
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 0
      }
    }
    $edges finish
  }
  return 1
}

if {[catch {

  suppress_message STA 1212
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)

  # Every driver with a load has its wire
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> count listed partial]} {
    error "cannot read report_parasitic_annotation"
  }
  set missing {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {$name ne "" && ![unloaded $name]} {
      lappend missing $name
    }
  }
  puts "parasitics: $count unannotated drivers, [expr {$count - [llength $missing]}] of them without a load; $partial partially annotated"
  if {[llength $missing] || $partial} {
    error "[llength $missing] loaded drivers have no parasitics in $::env(HANDOFF_SPEF) and $partial only some, first: [lrange $missing 0 4]"
  }

  # The level's functional constraints, without their driving cell, which
  # write_timing_model would count into every arc (25 ps on this platform).
  # They leave scan_en and test_mode free, so the model keeps the shift paths.
  set ::clock_tree_built 1
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  source $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

  # Mean arrival at the level's own registers, from its clock pin: the
  # reference of its port budgets
  set clocks [open $out/clocks_$corner.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $clocks [format "%-4s %-10s %8.1f" $corner $name [mean_clock_arrival $name]]
  }
  close $clocks

} message]} {
  puts "Error: $message"
  exit 1
}
