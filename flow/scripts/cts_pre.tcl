# Clock tree preparation
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed. The platform's
# default of 51 ohm/um is more than twice that layer's resistance.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the clock net here and join the register tree once
# it stands. Left on the net, the builder gives them a macro tree of their
# own, which clocks them well before the registers and costs hold buffers.
# Hardened partitions stay on the net, so that the tree allows for their
# insertion delay.
set ::sram_clock_pins {}
foreach clock_port {core_clk} {
  set bterm [$block findBTerm $clock_port]
  if {$bterm == "NULL"} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![get_property [lindex [get_lib_cells */$master] 0] is_memory]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM clock pins held out of the clock tree"
