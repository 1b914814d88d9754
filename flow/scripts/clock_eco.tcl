# Clock ECO on the routed top: the closure stage's second script
#
# The fifth-pass tree left three port registers late against the port
# budget's reference, the mean clock arrival of the port registers
# (specification, "Port budgets"), and one clock pin over the clock slew limit.
# Sign-off's clock check on the closure top read them at SS (2026-12-24-signoff-8):
#   - u_core_reset.resample_second_n[2] at 664 ps and u_pixel_out.second_valid at
#     664 ps, against a mean of 520 ps. Both stand east of bank 3. Their far
#     buffers (clkbuf_far_63672, clkbuf_far_73673) hang on
#     clkbuf_1_1_0_clknet_region_east_regs, west of bank 3, whose net runs
#     through the south strip round the bank: 253 ps of slew and 76 ps of
#     wire at the far buffers' inputs.
#   - u_pixel_out.first_rgba[10], the head of scan chain 12 and so a port register
#     of scan_in[12], at 605 ps. It sits on the pixel stage's first clock gate,
#     three buffer levels below the gate (about 590 ps at the gate's leaves).
#   - u_input.north_valid[3] read 62.1 ps of slew at TT against 60, at the end of
#     wire3663's 18 fF net, which also reaches three far buffers 70 um to the west.
#
# Each sink below is moved onto a new branch: a chain of the tree's own
# buffer from an earlier point of the tree close by. The number of stages sets
# the arrival: the tap's arrival at SS plus about 25 ps a stage should
# come near the port registers' mean.
#   - delaybuf_9_core_clk (546, 9 um), in the south strip east of bank 3, drives
#     the second clock gate of the pixel output stage; its output is at
#     460 ps late, so three stages (two new and the far buffer) give about
#     535 ps late. The first closure run with this move read the two registers
#     at 512 ps against a mean of 520 ps (timing-only sign-off run).
#   - delaybuf_10_core_clk (351, 137 um), in the north strip, drives two far
#     buffers; its output is at 478 ps late, so two new stages give about
#     530 ps, and the register's pin sees the slew of a short net (read at
#     507 ps, and the slew check passed).
#   - The first clock gate's own output (532 ps late at SS) with one new stage
#     for the head of chain 12, which keeps its gated clock.
# The tree's other sinks keep their drivers; the nets that lose a sink lose
# their wires too and are routed again by the ECO stage.
#
# The moved registers launch earlier, so three scan paths from them, into
# registers that stay late, missed hold at FF in the first closure run with
# the first two moves: resample_second_n[2] to first_rgba[15]/SI by 12.1 ps and
# north_valid[3] to ctl_resolve[3]/SI by 4.1 ps, and first_rgba[10] to
# first_index[0]/SI, 20.4 ps before its move, would lose about 40 ps more.
# Each of these scan inputs gets one HB4xp67 (55 ps at FF, 138 ps at SS, as in
# the flow's hold ladder); their setup slack at SS is 790 to 860 ps.
#
# It runs inside the ECO stage (eco/eco_stage.tcl), after the strip repeaters,
# with the routed top loaded and the incremental global route open.

set clock_moves {
  {tap delaybuf_9_core_clk stages 2 sinks {clkbuf_far_63672/A clkbuf_far_73673/A}}
  {tap delaybuf_10_core_clk stages 2 sinks {u_input.north_valid[3]$_SDFF_PP0_/CLK}}
  {tap u_pixel_out.u_first_gate.u_icg stages 1 sinks {u_pixel_out.first_rgba[10]$_DFF_P_/CLK}}
}
set hold_pins {
  u_pixel_out.first_rgba[15]$_DFF_P_/SI
  u_tile_seq.ctl_resolve[3]$_SDFF_PP0_/SI
  u_pixel_out.first_index[0]$_DFF_P_/SI
}
set hold_cell HB4xp67_ASAP7_75t_R
set clock_buffer BUFx12_ASAP7_75t_L

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $clock_buffer]
if {$master eq "NULL"} {
  utl::error FLW 950 "no master $clock_buffer"
}

# A pin by its name in timing reports: odb keeps a register's bit index escaped
proc clock_eco_iterm {pin_name} {
  set at [string last / $pin_name]
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$at - 1}]]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "no instance for $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$at + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "no pin $pin_name"
  }
  return $iterm
}

proc clock_eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set added {}
set touched {}
set move 0
foreach entry $clock_moves {
  set tap_name [dict get $entry tap]
  set stages [dict get $entry stages]
  set tap [$block findInst $tap_name]
  if {$tap eq "NULL"} {
    utl::error FLW 952 "no tap $tap_name"
  }
  set tap_net NULL
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_net [$iterm getNet]
    }
  }
  if {$tap_net eq "NULL" || [$tap_net getSigType] ne "CLOCK"} {
    utl::error FLW 953 "$tap_name drives no clock net"
  }
  lappend touched $tap_net

  # The sinks leave their nets
  set sinks {}
  set sx 0.0
  set sy 0.0
  foreach pin_name [dict get $entry sinks] {
    set iterm [clock_eco_iterm $pin_name]
    set old [$iterm getNet]
    if {$old eq "NULL" || [$old getSigType] ne "CLOCK"} {
      utl::error FLW 954 "$pin_name is not on a clock net"
    }
    if {$old eq $tap_net} {
      utl::error FLW 955 "$pin_name already hangs on $tap_name"
    }
    lappend touched $old
    lappend sinks $iterm
    lassign [clock_eco_centre [$iterm getInst]] x y
    set sx [expr {$sx + $x / [llength [dict get $entry sinks]]}]
    set sy [expr {$sy + $y / [llength [dict get $entry sinks]]}]
    utl::info FLW 956 "$pin_name leaves [$old getName]"
    $iterm disconnect
  }

  # The chain, its stages spread from the tap towards the sinks
  lassign [clock_eco_centre $tap] tx ty
  set net $tap_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set name clkbuf_eco_${move}_$stage
    set inst [odb::dbInst_create $block $master $name]
    set share [expr {double($stage) / ($stages + 1)}]
    set x [expr {round($tx + $share * ($sx - $tx))}]
    set y [expr {round($ty + $share * ($sy - $ty))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clknet_eco_${move}_$stage]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend added $inst
    lappend touched $net
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  utl::info FLW 957 [format "move %d: %d sink(s) onto %d new stage(s) from %s at %.2f %.2f um" \
    $move [llength $sinks] $stages $tap_name [expr {$tx / $units}] [expr {$ty / $units}]]
  incr move
}

# A delay cell before each scan input of the hold list, beside it
set hold_master [[ord::get_db] findMaster $hold_cell]
if {$hold_master eq "NULL"} {
  utl::error FLW 950 "no master $hold_cell"
}
set index 0
foreach pin_name $hold_pins {
  set iterm [clock_eco_iterm $pin_name]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    utl::error FLW 954 "$pin_name is not connected"
  }
  set inst [odb::dbInst_create $block $hold_master hold_eco_$index]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $iterm disconnect
  [$inst findITerm A] connect $old
  set net [odb::dbNet_create $block hold_eco_net_$index]
  [$inst findITerm Y] connect $net
  $iterm connect $net
  lappend added $inst
  lappend touched $old $net
  utl::info FLW 959 "$pin_name behind [$inst getName] ($hold_cell) on [$old getName]"
  incr index
}

source [file join [file dirname [info script]] eco_place.tcl]
set freed [eco_legalize $added CLOCK_FILL_]

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 958 "[llength $added] clock buffers and delay cells added, [llength [lsort -unique $touched]] nets to route, $freed fill and decap cells removed and the gaps filled again"
