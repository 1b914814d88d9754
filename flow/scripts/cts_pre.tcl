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
# Scan outputs may ask for a buffer of their own (OIT_SCAN_OUTPUT_BUFFER): at
# the top the delay cell on the scan outputs took 153 ps of the banks' scan
# outputs' functional budget
set output_buffer $port_buffer
if {[info exists ::env(OIT_SCAN_OUTPUT_BUFFER)]} {
  set output_buffer [[ord::get_db] findMaster $::env(OIT_SCAN_OUTPUT_BUFFER)]
}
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
  set master [expr {[$bterm getIoType] eq "INPUT" ? $port_buffer : $output_buffer}]
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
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
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffered
}
utl::info FLW 934 "$buffered scan ports buffered with $port_buffer_name, outputs with [$output_buffer getName]"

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

# Clock regions either side of a tall partition
# At the top the sorter stands in the middle of the die, 135 um tall, with
# only the 12 um strips above and below it. The tree builder joined sinks on
# both sides of it in one branch, whose wire then went round the sorter: with
# global routing's parasitics such a register was clocked 300 ps late at FF,
# and hold repair met 1,068 misses. Where a level names that partition in
# OIT_CLOCK_SPLIT, the registers and clock gates on each side of its centre
# line move onto a net of their own, driven by a buffer in the north strip,
# and the tree builder grows each side from there. The same placement read
# 185 hold misses, the worst at -74 ps.
if {[info exists ::env(OIT_CLOCK_SPLIT)]} {
  set splitter [[$block findInst $::env(OIT_CLOCK_SPLIT)] getBBox]
  set middle [expr {([$splitter xMin] + [$splitter xMax]) / 2}]
  set strip_y [expr {([$splitter yMax] + [[$block getCoreArea] yMax]) / 2}]
  set region_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set root [[$block findBTerm core_clk] getNet]
  foreach side {west east} {
    set region_buffer($side) [odb::dbInst_create $block $region_master clkbuf_region_$side]
    set region_net($side) [odb::dbNet_create $block clknet_region_$side]
    $region_net($side) setSigType CLOCK
    [$region_buffer($side) findITerm A] connect $root
    [$region_buffer($side) findITerm Y] connect $region_net($side)
    set region_x($side) 0
    set region_sinks($side) 0
  }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match clkbuf_region_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set side [expr {$x < $middle ? "west" : "east"}]
    $iterm disconnect
    $iterm connect $region_net($side)
    set region_x($side) [expr {$region_x($side) + $x}]
    incr region_sinks($side)
  }
  foreach side {west east} {
    set x [expr {$region_sinks($side) > 0 ? $region_x($side) / $region_sinks($side) : $middle}]
    $region_buffer($side) setLocation $x $strip_y
    $region_buffer($side) setPlacementStatus PLACED
    utl::info FLW 938 "$region_sinks($side) clock sinks on the $side side of $::env(OIT_CLOCK_SPLIT)"
  }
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
