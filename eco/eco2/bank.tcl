# Bank ECO 2: the sts_drop strobe flop and pin on revision A's routed bank, left unrouted.
# It runs inside the ECO stage (eco/eco_stage.tcl), which has the routed bank loaded, or alone:
#   openroad -no_init -exit eco/eco2/bank.tcl
# ECO_START names another routed bank to start from, ECO_OUT another result folder.
set start build/flow/oit_bank/results/asap7/oit_bank/base/6_final.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
set out_dir build/eco/eco2/oit_bank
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

proc find_one {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 976 "$pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net == "NULL"} {
    utl::error FLW 977 "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Every cell but the fill, with its place, to count what moves
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_SPACER"} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

# Drop event, clock leaf, scan enable and chain neighbour, all taken from the overflow path's
# dropped register, which samples the same event with the same reset
set dropped [find_one $block {u_append/dropped$*}]
set drop_net [net_of $dropped D]
set clock_net [net_of $dropped CLK]
set scan_enable_net [net_of $dropped SE]
set chain_net [net_of $dropped QN]
set successor NULL
foreach iterm [$chain_net getITerms] {
  if {[[$iterm getMTerm] getName] == "SI"} {
    set successor $iterm
  }
}
if {$successor == "NULL"} {
  utl::error FLW 978 "[$dropped getName] ends its chain; the strobe flop needs a successor"
}
utl::info FLW 972 "drop event [$drop_net getName], clock leaf [$clock_net getName], scan after [$dropped getName] before [[$successor getInst] getName]"

# Port on the reserved north slot, M5 like its neighbours (floorplan message FLW 922). The slot
# is one pin pitch east of sts_overflow.
proc pin_box {block name} {
  return [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
}

set box [pin_box $block sts_overflow]
set pitch [expr {[$box xMin] - [[pin_box $block sts_busy] xMin]}]
set pin_width [expr {([$box xMax] - [$box xMin]) / double($units)}]
set pin_height [expr {([$box yMax] - [$box yMin]) / double($units)}]
set die_top [expr {[[$block getDieArea] yMax] / double($units)}]
set slot_x 68.08
if {abs(([$box xMin] + [$box xMax]) / 2.0 + $pitch - $slot_x * $units) > 0.5 * $pitch} {
  utl::error FLW 979 "the slot at x = $slot_x um is not one pitch east of sts_overflow"
}

set port_net [odb::dbNet_create $block sts_drop]
set port [odb::dbBTerm_create $port_net sts_drop]
$port setIoType OUTPUT
$port setSigType SIGNAL
place_pin -pin_name sts_drop -layer M5 -location [list $slot_x $die_top] \
  -pin_size [list $pin_width $pin_height] -force_to_die_boundary

# Strobe flop, and the inverter and output buffer that every status pin has after its QN
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {sts_drop$_SDFF_PP0_}]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] sts_drop_inverter]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] sts_drop_output]
set flop_net [odb::dbNet_create $block sts_drop_qn]
set inverter_net [odb::dbNet_create $block sts_drop_true]

[$flop findITerm D] connect $drop_net
[$flop findITerm CLK] connect $clock_net
[$flop findITerm SE] connect $scan_enable_net
[$flop findITerm SI] connect $chain_net
[$flop findITerm QN] connect $flop_net
$successor disconnect
$successor connect $flop_net
[$inverter findITerm A] connect $flop_net
[$inverter findITerm Y] connect $inverter_net
[$buffer findITerm A] connect $inverter_net
[$buffer findITerm Y] connect $port_net

foreach inst [list $flop $inverter $buffer] {
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}

# Places: the flop between its drop driver and the pin, inverter and buffer under the pin
foreach iterm [$drop_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] driver_x driver_y
  }
}
set core_top [[$block getCoreArea] yMax]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set slot [expr {round($slot_x * $units)}]
set targets [list \
  $flop [expr {($driver_x + $slot) / 2}] [expr {$core_top - 6 * $row}] \
  $inverter [expr {$slot - $units}] [expr {$core_top - 3 * $row}] \
  $buffer $slot [expr {$core_top - $row}]]

# Fill and decaps give way around the targets, then only the new cells are legalized
set window_x [expr {3 * $units}]
set window_y [expr {9 * $row}]
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $slot) < $window_x && $y >= $core_top - $window_y} {
    odb::dbInst_destroy $inst
    incr freed
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach {inst x y} $targets {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set fill_masters {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO2_FILL_ $fill_masters
check_placement -verbose
utl::info FLW 973 "placement is legal"

# Nets whose pins changed lose their wires, so that the ECO route takes them whole
foreach net [list $drop_net $clock_net $scan_enable_net $chain_net] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# What was added, moved and refilled
set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {$inst == "NULL" || [$inst getLocation] != $location} {
    incr moved
  }
}
set refilled 0
foreach inst [$block getInsts] {
  if {[string match ECO2_FILL_* [$inst getName]]} {
    incr refilled
  }
}
foreach inst [list $flop $inverter $buffer] {
  lassign [$inst getLocation] x y
  utl::info FLW 974 [format "%s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
utl::info FLW 975 "ECO 2: cells added 3, cells moved $moved, fill and decap cells removed $freed and placed again $refilled"

# Chain list of the result
source [file join [file dirname [info script]] .. scan_chains.tcl]
write_scan_chains $block $out_dir/scan_chains.txt

write_db $out_dir/6_eco.odb
