# Clock tree preparation
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Scan ports get a buffer each, as the flow gave every other port, because
# the chains were stitched after the flow buffered its ports. The buffer
# stands at the pin, and hold repair can then add delay behind it. A level
# may ask for a delay cell there instead (OIT_SCAN_PORT_BUFFER), where hold
# repair left a scan input a few ps short.
set port_buffer_name BUFx2_ASAP7_75t_L
if {[info exists ::env(OIT_SCAN_PORT_BUFFER)]} {
  set port_buffer_name $::env(OIT_SCAN_PORT_BUFFER)
}
set port_buffer [[ord::get_db] findMaster $port_buffer_name]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]] || [$bterm getName] eq "scan_en"} {
    continue
  }
  set net [$bterm getNet]
  if {$net == "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "port_buffer_$name"]
  set inner [odb::dbNet_create $block "port_net_$name"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    # The port keeps its net, whose name the netlist gives to the port
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 934 "$buffered scan ports buffered with $port_buffer_name"

# Reset ports in shift mode
# With test_mode set, the tester drives the reset pins on the clock and the
# synchronizer flops see them without a flop in between, so their removal
# check needs the early arrival past the late clock at the synchronizer. The
# flow's constraints give the reset pins no hold check, so the delay is put
# at each pin here: OIT_RESET_PORT_DELAY cells of the delay cell in series.
set reset_delays 0
if {[info exists ::env(OIT_RESET_PORT_DELAY)]} {
  set reset_delays $::env(OIT_RESET_PORT_DELAY)
}
set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach port_name [expr {$reset_delays > 0 ? $::env(SCAN_ASYNC_PORTS) : {}}] {
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$delay_cell getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$delay_cell getHeight])}]
  set loads [$net getITerms]
  set driven $net
  for {set index 0} {$index < $reset_delays} {incr index} {
    set cell [odb::dbInst_create $block $delay_cell "reset_delay_${port_name}_$index"]
    set next [odb::dbNet_create $block "reset_delay_net_${port_name}_$index"]
    [$cell findITerm A] connect $driven
    [$cell findITerm Y] connect $next
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set driven $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
}
if {$reset_delays > 0} {
  utl::info FLW 935 "$reset_delays delay cells behind each of $::env(SCAN_ASYNC_PORTS)"
}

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
