# Top ECO 2 on revision A's routed top: the sts_drop pin of the bank abstract, the tile start
# registers in the input stage and DROP_COUNT with its read. The changed nets are left unrouted.
# It runs inside the ECO stage (eco/eco_stage.tcl), which has the routed top loaded, or alone:
#   openroad -no_init -exit eco/eco2/top.tcl
# ECO_START names another routed top to start from, ECO_OUT another result folder, and
# ECO2_BANK_LEF a bank LEF with sts_drop to hold the pin against.
set start build/flow/oit_resolver/results/asap7/oit_resolver/closure/6_final.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
set out_dir build/eco/eco2/oit_resolver-dev
if {[info exists ::env(ECO_OUT)]} {
  set out_dir $::env(ECO_OUT)
}
file mkdir $out_dir

if {[[ord::get_db] getChip] == "NULL"} {
  read_db $start
}

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set netlist [file join [file dirname [info script]] top_logic.v]

# Netlist access
proc bus {name index} {
  return "$name\\\[$index\\\]"
}

# A bit of a netlist port or a top port, whose index odb keeps apart
proc port {name index} {
  return "$name\[$index\]"
}

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 990 "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 991 "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc microns {value} {
  global units
  return [format %.3f [expr {$value / double($units)}]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The copy of a net, through its buffers, whose pins come nearest a point. Hold buffers are
# left out, and so is a port's own net, so that the port's input buffer keeps its load.
proc nearest_copy {net point} {
  set best NULL
  set best_distance 1e12
  set nets [list $net]
  while {[llength $nets] > 0} {
    set further {}
    foreach one $nets {
      if {[llength [$one getBTerms]] == 0} {
        foreach iterm [$one getITerms] {
          set here [distance [center [[$iterm getInst] getBBox]] $point]
          if {$here < $best_distance} {
            set best_distance $here
            set best $one
          }
        }
      }
      foreach iterm [signal_loads $one] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend further [pin_net $inst Y]
        }
      }
    }
    set nets $further
  }
  if {$best == "NULL"} {
    utl::error FLW 992 "[$net getName] has no copy off the port"
  }
  return $best
}

# Every cell but the fill, with its place, to count what moves
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_SPACER"} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
if {[$block findInst [bus u_regs.drop_count 0]\$_SDFF_PP0_] != "NULL"} {
  utl::error FLW 993 "the top already has DROP_COUNT"
}

# Slot of sts_drop on the bank abstract: one pin pitch east of sts_overflow on M5, as
# eco/eco2/bank.tcl places it (x = 68.08 um, snapped to the track of the pitch)
set banks {u_bank0 u_bank1 u_bank2 u_bank3}
set bank_master [[$block findInst u_bank0] getMaster]

proc mterm_box {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm == "NULL"} {
    utl::error FLW 994 "[$master getName] has no pin $name"
  }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    utl::error FLW 994 "[$master getName]/$name has [llength $boxes] shapes, not one"
  }
  return [lindex $boxes 0]
}

set overflow [mterm_box $bank_master sts_overflow]
set pitch [expr {[$overflow xMin] - [[mterm_box $bank_master sts_busy] xMin]}]
set slot_layer [[$overflow getTechLayer] getName]
set slot [list [expr {[$overflow xMin] + $pitch}] [$overflow yMin] [expr {[$overflow xMax] + $pitch}] [$overflow yMax]]
set slot_x 68.08
if {abs(([lindex $slot 0] + [lindex $slot 2]) / 2.0 - $slot_x * $units) > 0.5 * $pitch || $slot_layer ne "M5"} {
  utl::error FLW 995 "the slot one pitch east of sts_overflow is not at x = $slot_x um on M5"
}
if {[lindex $slot 3] != [$bank_master getHeight]} {
  utl::error FLW 995 "sts_overflow does not reach the bank's north edge"
}
utl::info FLW 996 [format "sts_drop slot %s %.3f %.3f %.3f %.3f um" $slot_layer \
  {*}[lmap value $slot { expr {$value / double($units)} }]]

# A LEF of the bank with sts_drop must hold the same shape
if {[info exists ::env(ECO2_BANK_LEF)] && $::env(ECO2_BANK_LEF) ne ""} {
  set handle [open $::env(ECO2_BANK_LEF)]
  set lef [read $handle]
  close $handle
  if {![regexp {PIN sts_drop\s+(.*?)\s+END sts_drop} $lef -> lef_pin]} {
    utl::error FLW 997 "$::env(ECO2_BANK_LEF) has no pin sts_drop"
  }
  if {![regexp {DIRECTION OUTPUT} $lef_pin] ||
      [llength [regexp -all -inline {\mRECT\M} $lef_pin]] != 1 ||
      ![regexp {LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $lef_pin -> layer x1 y1 x2 y2]} {
    utl::error FLW 997 "sts_drop in $::env(ECO2_BANK_LEF) is not one output rectangle"
  }
  set lef_slot [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]
  if {$layer ne $slot_layer || $lef_slot != $slot} {
    utl::error FLW 997 "sts_drop in $::env(ECO2_BANK_LEF) is $layer $lef_slot, the slot is $slot_layer $slot"
  }
  utl::info FLW 996 "sts_drop of $::env(ECO2_BANK_LEF) agrees with the slot"
}

# The abstract is frozen, and odb adds no pin to a frozen master or to its instances. So the
# banks are taken out, the master is written again as a LEF with sts_drop and read back, and
# the banks go in again with their places and connections. Their routes stay as they are.
if {[$bank_master findMTerm sts_drop] == "NULL"} {
  set lef_path [file join $out_dir oit_bank_eco2.lef]
  set lef [open $lef_path w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
  puts $lef "MACRO oit_bank\n  CLASS BLOCK ;\n  FOREIGN oit_bank 0 0 ;\n  ORIGIN 0 0 ;"
  puts $lef "  SIZE [microns [$bank_master getWidth]] BY [microns [$bank_master getHeight]] ;"
  set symmetry {}
  foreach {axis flag} [list X [$bank_master getSymmetryX] Y [$bank_master getSymmetryY] R90 [$bank_master getSymmetryR90]] {
    if {$flag} {
      lappend symmetry $axis
    }
  }
  if {[llength $symmetry] > 0} {
    puts $lef "  SYMMETRY $symmetry ;"
  }
  set pins {}
  foreach mterm [$bank_master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] == "NULL"} {
          utl::error FLW 998 "[$mterm getName] of the bank abstract has a via shape"
        }
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes]
  }
  lappend pins [list sts_drop OUTPUT SIGNAL [list [list $slot_layer {*}$slot]]]
  foreach pin $pins {
    lassign $pin name direction use shapes
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      puts $lef "      LAYER $layer ;\n        RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
    }
    puts $lef "    END\n  END $name"
  }
  puts $lef "  OBS"
  foreach box [$bank_master getObstructions] {
    puts $lef "    LAYER [[$box getTechLayer] getName] ;\n      RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
  }
  puts $lef "  END\nEND oit_bank\n\nEND LIBRARY"
  close $lef

  set placed {}
  foreach name $banks {
    set inst [$block findInst $name]
    if {[$inst getMaster] != $bank_master} {
      utl::error FLW 998 "$name is not an instance of the bank abstract"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        lappend connections [list [[$iterm getMTerm] getName] [$iterm getNet] [$iterm isSpecial]]
      }
    }
    lappend placed [list $name [$inst getOrient] [$inst getLocation] [$inst getPlacementStatus] \
      [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] $connections]
    odb::dbInst_destroy $inst
  }
  odb::dbMaster_destroy $bank_master
  read_lef $lef_path
  set bank_master [$db findMaster oit_bank]
  if {$bank_master == "NULL" || [$bank_master findMTerm sts_drop] == "NULL"} {
    utl::error FLW 998 "the bank abstract with sts_drop did not load from $lef_path"
  }
  foreach record $placed {
    lassign $record name orient location status bbox connections
    set inst [odb::dbInst_create $block $bank_master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    set now [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
    if {$now != $bbox} {
      utl::error FLW 998 "$name came back at $now, not $bbox"
    }
    foreach connection $connections {
      lassign $connection pin net special
      set iterm [$inst findITerm $pin]
      $iterm connect $net
      if {$special} {
        $iterm setSpecial
      }
    }
  }
  utl::info FLW 996 "bank abstract written with sts_drop to $lef_path and the four banks placed again"
} else {
  set box [mterm_box $bank_master sts_drop]
  if {[[$box getTechLayer] getName] ne $slot_layer || [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] != $slot} {
    utl::error FLW 997 "the bank abstract has sts_drop off the slot"
  }
}

# Nets of A that the new logic takes. The flops have QN only, so a register gives its
# inverse. Each new pin later takes the buffered copy of its source that stands nearest.
set ready [find_register u_input.ready]
set input_point [center [$ready getBBox]]
set count_registers {}
foreach inst [$block getInsts] {
  if {[string first "u_regs.tile_count\\\[" [$inst getName]] == 0} {
    lappend count_registers $inst
  }
}
set x 0
set y 0
foreach inst $count_registers {
  lassign [center [$inst getBBox]] inst_x inst_y
  set x [expr {$x + $inst_x}]
  set y [expr {$y + $inst_y}]
}
set count_point [list [expr {$x / [llength $count_registers]}] [expr {$y / [llength $count_registers]}]]

# request_seen is the synchronizer stage that the acknowledge toggle samples
# The routed top may have hold cells between the two: the clean top has an HB4xp67 there.
set acknowledge [find_register u_bridge_core.acknowledge_toggle]
set request_seen {}
foreach iterm [[[driver_of [pin_net $acknowledge D]] getInst] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
    set source [driver_of [$iterm getNet]]
    while {$source != "NULL" && [is_buffer [$source getInst]]} {
      set source [driver_of [pin_net [$source getInst] A]]
    }
    if {$source != "NULL" && [string first u_bridge_core.u_request_sync. [[$source getInst] getName]] == 0} {
      lappend request_seen [$source getInst]
    }
  }
}
if {[llength $request_seen] != 1} {
  utl::error FLW 999 "[llength $request_seen] synchronizer stages feed [$acknowledge getName]"
}

set sources [dict create \
  core_reset [pin_net [find_register [bus u_core_reset.resample_second_n 0]] QN] \
  ring_reset_core [pin_net [find_register u_ring_reset_core.resample_second_n] QN] \
  quad_valid [[$block findBTerm quad_valid] getNet] \
  quad_last [[$block findBTerm quad_last] getNet] \
  ready_n [pin_net $ready QN] \
  request_seen_n [pin_net [lindex $request_seen 0] QN] \
  acknowledge_toggle_n [pin_net $acknowledge QN]]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set sources [port request_address_n $bit] [pin_net [find_register [bus u_ring_node.request_address $bit]] QN]
}

set taps [dict create]
set created_taps {}
set read_registers {}
for {set bit 0} {$bit < 12} {incr bit} {
  set register [find_register [bus u_bridge_core.read_data $bit]]
  lappend read_registers $register
  dict set taps [port read_data_next_old $bit] [pin_net $register D]
  set net [odb::dbNet_create $block [bus u_bridge_core.read_data_next $bit]]
  dict set taps [port read_data_next $bit] $net
  lappend created_taps $net
}
for {set bank 0} {$bank < 4} {incr bank} {
  set net [odb::dbNet_create $block [bus bank_drop $bank]]
  [[$block findInst u_bank$bank] findITerm sts_drop] connect $net
  dict set taps [port bank_drop $bank] $net
  lappend created_taps $net
}
dict for {port net} $sources {
  set point [expr {[lsearch -exact {quad_valid quad_last ready_n} $port] >= 0 ? $input_point : $count_point}]
  dict set taps $port [nearest_copy $net $point]
}

# Cells of the gate netlist that eco/eco2/top_synth.tcl writes. Its flops become scan flops.
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
if {[regexp {\massign\M} $text]} {
  utl::error FLW 904 "$netlist has an assign, which this script does not take"
}
set cells [regexp -all -inline {\s([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $text]
set cell_count [expr {[llength $cells] / 4}]
if {$cell_count == 0 || $cell_count != [regexp -all {_ASAP7_75t_} $text]} {
  utl::error FLW 904 "read $cell_count cells of [regexp -all {_ASAP7_75t_} $text] in $netlist"
}
set ports [dict create]
foreach {all direction name} [regexp -all -inline {\s(input|output)\s+(\\\S+|\w+)\s*;} $text] {
  dict set ports [string trimleft $name \\] $direction
}

proc odb_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft $name \\]]
}

set added {}
set flops {}
set new_nets [dict create]
set port_pins [dict create]
foreach {all master name pins} $cells {
  set name [string trimleft $name \\]
  set flop [string match DFFHQN* $master]
  if {$flop} {
    set master SDFHx1_ASAP7_75t_L
    set cell_name [odb_name $name]
  } else {
    set cell_name "eco2[string trimright $name _]"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $cell_name]
  if {$inst == "NULL"} {
    utl::error FLW 905 "cannot add $cell_name of $master"
  }
  lappend added $inst
  if {$flop} {
    lappend flops $inst
  }
  foreach {all pin net_name} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $pins] {
    set net_name [string trimleft $net_name \\]
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      utl::error FLW 905 "$master has no pin $pin"
    }
    if {$net_name eq "core_clk"} {
      continue
    }
    if {[dict exists $ports $net_name]} {
      if {![dict exists $taps $net_name]} {
        utl::error FLW 905 "netlist port $net_name has no net in the top"
      }
      set net [dict get $taps $net_name]
      dict lappend port_pins $net_name $iterm
    } elseif {[dict exists $new_nets $net_name]} {
      set net [dict get $new_nets $net_name]
    } else {
      set net [odb::dbNet_create $block "eco2[string trimright [odb_name $net_name] _]"]
      dict set new_nets $net_name $net
    }
    $iterm connect $net
  }
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}
foreach port [dict keys $ports] {
  if {$port ne "core_clk" && ![dict exists $port_pins $port]} {
    utl::error FLW 905 "netlist port $port reaches no cell"
  }
}
set tile_flops [lmap inst $flops { if {[string first u_input. [$inst getName]] != 0} continue; set inst }]
set count_flops [lmap inst $flops { if {[string first u_regs. [$inst getName]] != 0} continue; set inst }]
if {[llength $tile_flops] != 2 || [llength $count_flops] != 12} {
  utl::error FLW 905 "the netlist has [llength $tile_flops] input stage and [llength $count_flops] count flops"
}

# read_data[11:0] take their D from the new read mux
for {set bit 0} {$bit < 12} {incr bit} {
  set d [[lindex $read_registers $bit] findITerm D]
  $d disconnect
  $d connect [dict get $taps [port read_data_next $bit]]
}

# The drop count's adder in SLVT. Every new gate in the fan-out of the four banks' sts_drop,
# up to the count flops, takes the SLVT twin of its master (same footprint and pins), as the
# repeaters on those nets are SLVT. On A's closure of commit 0d8c1ff, whose pin buffer clocks
# bank 3 32 ps later at SS, B's top and ECO 2's top on A missed setup by 15.2 and 15.7 ps on
# u_bank3/sts_drop to u_regs.drop_count[0] (2026-12-27-release-12): 356 ps of the bank's
# clock to output, 175 ps of repeaters and 464 ps in seven LVT gates of the adder
# (XNOR2x2, MAJx2, MAJx2, OR5x1, OR5x1, NOR3x1, OA21x2). The read mux, whose paths from the
# count flops to read_data carry the least hold of the new logic, keeps its LVT gates.
set slvt_cells {}
set cone {}
for {set bank 0} {$bank < 4} {incr bank} {
  lappend cone [dict get $taps [port bank_drop $bank]]
}
set seen [dict create]
while {[llength $cone] > 0} {
  set cone [lassign $cone net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $added $inst] < 0 || [lsearch -exact $flops $inst] >= 0
        || [dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} {
      utl::error FLW 1014 "[$inst getName] of $name has no SLVT twin by name"
    }
    set master [$db findMaster $twin]
    if {$master == "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 1014 "cannot make [$inst getName] of $name an SLVT $twin"
    }
    lappend slvt_cells $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
        lappend cone [$out getNet]
      }
    }
  }
}
if {[llength $slvt_cells] == 0} {
  utl::error FLW 1014 "no new gate in the fan-out of sts_drop"
}
utl::info FLW 1015 "[llength $slvt_cells] gates of the drop count's adder in SLVT: [lsort [lmap inst $slvt_cells {$inst getName}]]"

# Places. The tile flops stand by u_input.ready, whose leaf they share. Every other new cell
# goes to the mean of the pins that it connects: all pins of a new net, the driver of an old
# one, found again and again until the places settle.
set positions [dict create]
set held [dict create]
foreach inst $added {
  dict set positions $inst $count_point
}
foreach inst $tile_flops {
  dict set positions $inst $input_point
  dict set held $inst 1
}

proc point_of {iterm} {
  global positions
  set inst [$iterm getInst]
  if {[dict exists $positions $inst]} {
    return [dict get $positions $inst]
  }
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return [center [$iterm getBBox]]
  }
  return [center [$inst getBBox]]
}

proc settle {cells} {
  global positions held new_net_ids
  for {set round 0} {$round < 50} {incr round} {
    foreach inst $cells {
      if {[dict exists $held $inst]} {
        continue
      }
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        if {[dict exists $new_net_ids [$net getId]]} {
          foreach other [$net getITerms] {
            if {[$other getInst] != $inst} {
              lappend points [point_of $other]
            }
          }
        } else {
          set driver [driver_of $net]
          if {$driver != "NULL" && [$driver getInst] != $inst} {
            lappend points [point_of $driver]
          }
        }
      }
      if {[llength $points] > 0} {
        set x 0
        set y 0
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
        }
        dict set positions $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      }
    }
  }
}

set new_net_ids [dict create]
foreach net [concat [dict values $new_nets] $created_taps] {
  dict set new_net_ids [$net getId] 1
}
settle $added

# A strobe or the tile start that crosses the die gets a chain of repeaters, one for each
# 60 um of its path to its far loads, since nothing repairs the nets in the ECO stage. Loads
# over 100 um from their driver are far. The first repeater stands by the driver, so that
# a bank's strobe pin drives a few femtofarads, and the others are spread evenly along the
# rest of the path. They are SLVT buffers.
# - With one BUFx4f_ASAP7_75t_R half-way, bank 3's strobe (about 250 um) came to the adder
#   with 169 ps of slew, and B's first top sign-off run missed setup by 26.5 ps on it
#   (2026-12-24-signoff-b-2).
# - With five BUFx4f_ASAP7_75t_L spread evenly along the path, the slew misses went and the
#   miss fell to 14.3 ps (2026-12-24-signoff-b-3): the bank's pin still drove 11.6 fF to the
#   first repeater (378 ps from its clock pin), and the five stages took 217 ps.
# The chain follows the shortest path round the partitions, found on a 4 um grid of the
# die, to the farthest far load: a straight line from bank 3's pin to the adder crosses the
# sorter, and the route goes round it through the north strip.
set reach [expr {100 * $units}]
set spacing [expr {60 * $units}]
set repeaters {}
set grid [expr {4 * $units}]
set die [$block getDieArea]
set columns [expr {[$die xMax] / $grid}]
set grid_rows [expr {[$die yMax] / $grid}]
set blocked [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  for {set column 0} {$column < $columns} {incr column} {
    set cx [expr {($column + 0.5) * $grid}]
    if {$cx < [$box xMin] - $units || $cx > [$box xMax] + $units} {
      continue
    }
    for {set row 0} {$row < $grid_rows} {incr row} {
      set cy [expr {($row + 0.5) * $grid}]
      if {$cy >= [$box yMin] - $units && $cy <= [$box yMax] + $units} {
        dict set blocked "$column $row" 1
      }
    }
  }
}

proc grid_cell {point} {
  global grid columns grid_rows
  lassign $point x y
  return [list [expr {min($columns - 1, max(0, int($x / $grid)))}] [expr {min($grid_rows - 1, max(0, int($y / $grid)))}]]
}

# The free grid cell nearest a cell: a pin on a partition's edge, or a new cell whose
# place before legalization falls on a partition
proc free_cell {cell} {
  global columns grid_rows blocked
  set seen [dict create $cell 1]
  set queue [list $cell]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {![dict exists $blocked $cell]} {
      return $cell
    }
    lassign $cell column row
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next [list [expr {$column + $dx}] [expr {$row + $dy}]]
      lassign $next nx ny
      if {$nx >= 0 && $ny >= 0 && $nx < $columns && $ny < $grid_rows && ![dict exists $seen $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  utl::error FLW 905 "no free grid cell on the die"
}

# Grid cell centres from one point to another, round the partitions, each end taken to
# the free cell nearest it
proc grid_path {from to} {
  global grid columns grid_rows blocked
  set start [free_cell [grid_cell $from]]
  set goal [free_cell [grid_cell $to]]
  set previous [dict create $start {}]
  set queue [list $start]
  set head 0
  while {$head < [llength $queue]} {
    set cell [lindex $queue $head]
    incr head
    if {$cell eq $goal} {
      break
    }
    lassign $cell column row
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set next [list [expr {$column + $dx}] [expr {$row + $dy}]]
      lassign $next nx ny
      if {$nx < 0 || $ny < 0 || $nx >= $columns || $ny >= $grid_rows || [dict exists $previous $next]} {
        continue
      }
      if {[dict exists $blocked $next]} {
        continue
      }
      dict set previous $next $cell
      lappend queue $next
    }
  }
  if {![dict exists $previous $goal]} {
    utl::error FLW 905 "no path round the partitions from $from to $to"
  }
  set path {}
  for {set cell $goal} {$cell ne {}} {set cell [dict get $previous $cell]} {
    lassign $cell column row
    set path [linsert $path 0 [list [expr {int(($column + 0.5) * $grid)}] [expr {int(($row + 0.5) * $grid)}]]]
  }
  return $path
}

foreach net [concat [lmap bank {0 1 2 3} { dict get $taps [port bank_drop $bank] }] [dict values $new_nets]] {
  set driver [driver_of $net]
  set start_point [point_of $driver]
  set far {}
  foreach iterm [signal_loads $net] {
    if {[distance [point_of $iterm] $start_point] > $reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set farthest {}
  foreach iterm $far {
    if {$farthest eq {} || [distance [point_of $iterm] $start_point] > [distance [point_of $farthest] $start_point]} {
      set farthest $iterm
    }
  }
  set path [grid_path $start_point [point_of $farthest]]
  set length [expr {([llength $path] - 1) * $grid}]
  set count [expr {max(1, int($length / $spacing))}]
  set previous $net
  for {set stage 1} {$stage <= $count} {incr stage} {
    set number [llength $repeaters]
    set repeater [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] eco2_repeater_$number]
    set next_net [odb::dbNet_create $block "[$net getName]_far[expr {$stage < $count ? $stage : {}}]"]
    dict set new_net_ids [$next_net getId] 1
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $next_net
    [$repeater findITerm VDD] connect [$block findNet VDD]
    [$repeater findITerm VSS] connect [$block findNet VSS]
    set last [expr {[llength $path] - 1}]
    if {$stage == 1} {
      set at [expr {min(1, $last)}]
    } else {
      set at [expr {min($last, 1 + int(round(double($stage - 1) * ($last - 1) / $count)))}]
    }
    dict set positions $repeater [lindex $path $at]
    dict set held $repeater 1
    lappend repeaters $repeater
    lappend added $repeater
    set previous $next_net
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $previous
  }
  utl::info FLW 906 [format "%d repeater(s), the last %s, repeat %s for %d load(s), %.0f um round the partitions" \
    $count [$repeater getName] [$net getName] [llength $far] [expr {$length / double($units)}]]
}
settle $added

# Each pin of a source takes the copy nearest its cell, and the places settle again with it.
# Twice, since the first places came from copies chosen for the whole group.
set touched [dict create]
proc touch {net} {
  global touched
  if {![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
foreach round {1 2} {
  dict for {port source} $sources {
    foreach iterm [dict get $port_pins $port] {
      set copy [nearest_copy $source [dict get $positions [$iterm getInst]]]
      if {[$iterm getNet] != $copy} {
        $iterm disconnect
        $iterm connect $copy
      }
    }
  }
  settle $added
}

# quad_valid arrives late on the west edge, and its copy by the input stage drives the
# sequencer's critical path some 30 um away. A buffer by the copy's driver takes the new
# loads off it. quad_last's copy stands by the new cells and takes them directly.
set taps_buffered {}
foreach port {quad_valid} {
  set copy [[lindex [dict get $port_pins $port] 0] getNet]
  set driver [driver_of $copy]
  set tap [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] eco2_tap_$port]
  set tap_net [odb::dbNet_create $block eco2_$port]
  dict set new_net_ids [$tap_net getId] 1
  [$tap findITerm A] connect $copy
  [$tap findITerm Y] connect $tap_net
  [$tap findITerm VDD] connect [$block findNet VDD]
  [$tap findITerm VSS] connect [$block findNet VSS]
  foreach iterm [dict get $port_pins $port] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set positions $tap [point_of $driver]
  dict set held $tap 1
  lappend added $tap
  lappend taps_buffered $tap
  touch $copy
}
settle $added
dict for {port source} $sources {
  foreach iterm [dict get $port_pins $port] {
    touch [$iterm getNet]
  }
}

# Fill and decap cells near the new cells give way, only the new cells are legalized, and
# the gaps are filled again. The window is wide because the rows by u_regs are full: with
# 5 um by 3 rows the legalizer found no room for ten of the count flops.
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [expr {12 * $units}]
set window_y [expr {6 * $row}]
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_SPACER"} {
    continue
  }
  lassign [center [$inst getBBox]] x y
  foreach cell $added {
    lassign [dict get $positions $cell] cell_x cell_y
    if {abs($x - $cell_x) < $window_x && abs($y - $cell_y) < $window_y} {
      odb::dbInst_destroy $inst
      incr freed
      break
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set fill_masters {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO2_TOP_FILL_ $fill_masters
check_placement -verbose
utl::info FLW 907 "placement is legal"

# Clock leaf, scan enable and chain from a neighbour. The tile flops go on the leaf of
# u_input.ready and into its chain before it. The count flops go on the leaf of the nearest
# tile count register that shares a leaf with others, and into the chain before the one
# nearest to them all, in rows that run back and forth.
proc leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  return $sinks
}

proc splice {chain next} {
  set previous [pin_net $next SI]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    touch $previous
    set previous [pin_net $flop QN]
  }
  set si [$next findITerm SI]
  touch [$si getNet]
  $si disconnect
  $si connect $previous
  touch $previous
}

foreach flop $tile_flops {
  [$flop findITerm CLK] connect [pin_net $ready CLK]
  [$flop findITerm SE] connect [pin_net $ready SE]
  touch [pin_net $ready CLK]
  touch [pin_net $ready SE]
}
splice $tile_flops $ready

set neighbours [lmap inst $count_registers { if {[leaf_sinks [pin_net $inst CLK]] < 4} continue; set inst }]
if {[llength $neighbours] == 0} {
  utl::error FLW 908 "no tile count register shares its leaf with three more flops"
}
set x 0
set y 0
foreach flop $count_flops {
  lassign [center [$flop getBBox]] flop_x flop_y
  set x [expr {$x + $flop_x / [llength $count_flops]}]
  set y [expr {$y + $flop_y / [llength $count_flops]}]
  set nearest [lindex [lsort -integer -index 1 [lmap inst $neighbours {
    list $inst [distance [center [$inst getBBox]] [list $flop_x $flop_y]] }]] 0 0]
  [$flop findITerm CLK] connect [pin_net $nearest CLK]
  [$flop findITerm SE] connect [pin_net $nearest SE]
  touch [pin_net $nearest CLK]
  touch [pin_net $nearest SE]
}
set next [lindex [lsort -integer -index 1 [lmap inst $neighbours {
  list $inst [distance [center [$inst getBBox]] [list $x $y]] }]] 0 0]
set keyed {}
foreach flop $count_flops {
  lassign [$flop getLocation] flop_x flop_y
  set band [expr {$flop_y / $row}]
  lappend keyed [list $band [expr {$band % 2 ? -$flop_x : $flop_x}] $flop]
}
set chain [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
splice $chain $next

# Nets whose connections changed lose their old wires, so that the ECO route takes them
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      touch [$iterm getNet]
    }
  }
}
foreach register $read_registers {
  touch [pin_net $register D]
}
dict for {port net} $taps {
  touch $net
}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every new pin is connected, and each bank's strobe reaches the pins of its own netlist port
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL"} {
      utl::error FLW 909 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  set net [[[$block findInst u_bank$bank] findITerm sts_drop] getNet]
  if {$net == "NULL" || [$net getName] ne [bus bank_drop $bank]} {
    utl::error FLW 909 "u_bank$bank/sts_drop is not on [bus bank_drop $bank]"
  }
  set reached {}
  set loads [signal_loads $net]
  while {[llength $loads] > 0} {
    set iterm [lindex $loads 0]
    set loads [lrange $loads 1 end]
    if {[lsearch -exact $repeaters [$iterm getInst]] >= 0} {
      lappend loads {*}[signal_loads [pin_net [$iterm getInst] Y]]
    } else {
      lappend reached $iterm
    }
  }
  if {[lsort $reached] != [lsort [dict get $port_pins [port bank_drop $bank]]]} {
    utl::error FLW 909 "u_bank$bank/sts_drop does not reach the pins of [bus bank_drop $bank] alone"
  }
}

# Report: added cells and their places, cells that moved (none but fill), nets to route
set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [$inst getLocation] != $location} {
    incr moved
  }
}
set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO2_TOP_FILL_* [$inst getName]]} {
    incr refilled
  }
}
set displacement 0
foreach inst $added {
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  set shift [distance [$inst getLocation] [list [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]]]
  set displacement [expr {max($displacement, $shift)}]
}
set report [open $out_dir/6_eco.txt w]
puts $report "start $start"
puts $report "added [llength $added] moved $moved fill_removed $freed fill_placed $refilled"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "  added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
puts $report "nets to route [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
close $report
utl::info FLW 907 [format "legalizer moved a new cell %.2f um at most" [expr {$displacement / double($units)}]]
utl::info FLW 907 "ECO 2 top: cells added [llength $added] (flops [llength $flops], repeaters [llength $repeaters], tap buffers [llength $taps_buffered]), cells moved $moved, fill and decap cells removed $freed and placed again $refilled, nets to route [dict size $touched]"

# Chain list of the result, traced from each scan_in through the flops' SI and QN. Hold and
# port buffers may stand between a QN and the next SI. Partition chains pass through.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [pin_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc next_in_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach one $nets {
      foreach bterm [$one getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list END [$bterm getName]]
        }
      }
      foreach iterm [signal_loads $one] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          return [list FLOP $inst]
        }
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_in* $pin]} {
          return [list PARTITION $inst $pin]
        }
        if {[is_buffer $inst]} {
          lappend further [pin_net $inst Y]
        }
      }
    }
    set nets $further
  }
  return NULL
}

set chains [open $out_dir/scan_chains.txt w]
set partitions {}
for {set chain 0} {[$block findBTerm [port scan_in $chain]] != "NULL"} {incr chain} {
  set step [next_in_chain [[$block findBTerm [port scan_in $chain]] getNet]]
  if {[lindex $step 0] eq "PARTITION"} {
    regexp {\[(\d+)\]} [lindex $step 2] -> inner
    lappend partitions "chain $chain partition [[lindex $step 1] getName] chain $inner"
    continue
  }
  set names {}
  set clock ""
  while {[lindex $step 0] eq "FLOP"} {
    set flop [lindex $step 1]
    if {[llength $names] > 100000} {
      break
    }
    if {$clock eq ""} {
      set clock [clock_root [pin_net $flop CLK]]
    }
    lappend names [$flop getName]
    set step [next_in_chain [pin_net $flop QN]]
  }
  if {[lindex $step 0] ne "END" || [lindex $step 1] ne [port scan_out $chain] || $clock eq ""} {
    utl::error FLW 908 "scan chain $chain does not run from its scan_in to its scan_out (after [llength $names] flops, [lindex $names end], step $step, clock $clock)"
  }
  puts $chains "chain $chain clock $clock length [llength $names]"
  foreach name $names {
    puts $chains "  $name"
  }
  utl::info FLW 908 "scan chain $chain: [llength $names] flops on $clock"
}
foreach line $partitions {
  puts $chains $line
}
close $chains

write_db $out_dir/6_eco.odb
