# ECO 1 on revision A's routed bank: the next append of a pixel takes its head and count from A2
# The cells are found by query on the hierarchically synthesized bank, whose instances keep their
# RTL module path (u_append/...). The result is placed but not routed: the nets that it touches
# are listed for the routing stage, and their old wires are removed.
# It runs inside the ECO stage (eco/eco_stage.tcl), which has the routed bank loaded, or alone:
#   openroad -no_init -exit eco/eco1/bank.tcl
# ECO_START names another routed bank to start from, ECO_OUT another result folder.
set start build/flow/oit_bank/results/asap7/oit_bank/base/6_final.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
set out build/eco/eco1/oit_bank
if {[info exists ::env(ECO_OUT)]} {
  set out $::env(ECO_OUT)
}
file mkdir $out

if {[[ord::get_db] getChip] == "NULL"} {
  read_db $start
}
set db [ord::get_db]
set block [ord::get_db_block]

# Netlist access
proc bus {name index} {
  return "$name\\\[$index\\\]"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    utl::error FLW 960 "no net $name"
  }
  return $net
}

# A register by its RTL name, which synthesis followed with the kind of flop
proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "[llength $found] registers are named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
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

proc signal_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Whether a net's combinational fan-in reaches the register
proc reaches {net register} {
  global reached
  set key "$net $register"
  if {[info exists reached($key)]} {
    return $reached($key)
  }
  set reached($key) 0
  set inst [driver_of $net]
  if {$inst == $register} {
    set reached($key) 1
  } elseif {$inst != "NULL" && [$inst findITerm CLK] == "NULL"} {
    foreach input [signal_inputs $inst] {
      if {[reaches $input $register]} {
        set reached($key) 1
        break
      }
    }
  }
  return $reached($key)
}

# The input of a gate whose cone reaches one register and not the other
proc input_from {inst register other} {
  set found {}
  foreach net [signal_inputs $inst] {
    if {[reaches $net $register] && ![reaches $net $other]} {
      lappend found $net
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 962 "[$inst getName] has [llength $found] inputs from [$register getName] alone"
  }
  return [lindex $found 0]
}

# New cells, with each pin's net, near the cells that they connect
set added {}
set starts [dict create]
set removed {}
set touched [dict create]

proc touch {net} {
  global touched
  if {![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# A new cell starts at the given location, or else where the cells that it connects lie
proc add_cell {name master pins {location {}}} {
  global added db starts
  set cell [odb::dbInst_create [ord::get_db_block] [$db findMaster $master] $name]
  if {$cell == "NULL"} {
    utl::error FLW 963 "cannot create $name of $master"
  }
  dict for {pin net} $pins {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  lappend added $cell
  if {$location ne ""} {
    dict set starts $cell $location
  }
  return $cell
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc reconnect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc remove_cell {inst} {
  global removed
  foreach net [signal_inputs $inst] {
    touch $net
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# Locations of every cell before the ECO, to count what moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# Registers of A1 and A2
set stage1_fragment [find_register u_append/stage1_fragment]
set stage2_fragment [find_register u_append/stage2_fragment]
set head_registers {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend head_registers [find_register [bus u_append/stage2_head $bit]]
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend head_registers [find_register [bus u_append/stage2_count $bit]]
}

set entry [find_net queue_entry]
set fragment [find_net queue_fragment]
set heads_write [find_net append_heads_write]
set take [find_net queue_take]
set heads_read [find_net append_heads_read]

# A0. The RTL takes an entry unless fragment && same_stage2 && !same_stage1, and reads the
# heads for a fragment that it takes. Synthesis built the old condition from four terms:
# !same_stage1 and !same_stage2, and each of them ORed with !fragment, which AND gates use in
# pairs (take, the heads read, and the next state of stage1_fragment and stage1_last). Each
# pair gives way to one new term that lets a fragment through when A1 holds its pixel.
set take_gate [driver_of $take]
set read_gate [driver_of $heads_read]
set not_same1 [input_from $read_gate $stage1_fragment $stage2_fragment]
set not_same2 [input_from $read_gate $stage2_fragment $stage1_fragment]
set open1 [input_from $take_gate $stage1_fragment $stage2_fragment]
set open2 [input_from $take_gate $stage2_fragment $stage1_fragment]
set terms [list $not_same1 $not_same2 $open1 $open2]

set consumers {}
foreach net $terms {
  foreach iterm [signal_loads $net] {
    if {[lsearch -exact $consumers [$iterm getInst]] < 0} {
      lappend consumers [$iterm getInst]
    }
  }
}

set same1 [new_net u_append/same_stage1]
set take_open [new_net u_append/take_open]
set read_open [new_net u_append/read_open]
add_cell u_append/eco1_same_stage1 INVx1_ASAP7_75t_L [dict create A $not_same1 Y $same1]
add_cell u_append/eco1_take_open OR2x2_ASAP7_75t_L [dict create A $open2 B $same1 Y $take_open]
add_cell u_append/eco1_read_open OR2x2_ASAP7_75t_L [dict create A $not_same2 B $same1 Y $read_open]

set number 0
foreach gate $consumers {
  set inputs [signal_inputs $gate]
  set output [pin_net $gate Y]
  set master [[$gate getMaster] getName]
  set flavor [lindex [split $master _] end]
  if {[lsearch -exact $inputs $open1] >= 0 && [lsearch -exact $inputs $open2] >= 0} {
    set pair [list $open1 $open2]
    set term $take_open
  } elseif {[lsearch -exact $inputs $not_same1] >= 0 && [lsearch -exact $inputs $not_same2] >= 0} {
    set pair [list $not_same1 $not_same2]
    set term $read_open
  } else {
    utl::error FLW 964 "[$gate getName] takes one same-pixel term without its pair"
  }
  if {![string match AND* $master]} {
    utl::error FLW 968 "[$gate getName] is $master, not an AND gate"
  }
  set kept [lmap net $inputs { if {[lsearch -exact $pair $net] >= 0} continue; set net }]
  lappend kept $term
  set width [llength $kept]
  set pins [dict create Y $output]
  foreach pin {A B C D E} net $kept {
    if {$net ne ""} {
      dict set pins $pin $net
    }
  }
  set location [$gate getLocation]
  remove_cell $gate
  add_cell "u_append/eco1_gate_$number" [expr {$width == 2 ? "AND2x2" : "AND${width}x1"}]_ASAP7_75t_$flavor $pins $location
  incr number
}
if {[llength [signal_loads $open1]] == 0} {
  remove_cell [driver_of $open1]
  dict unset touched [$open1 getName]
  odb::dbNet_destroy $open1
}

# A1. The same-pixel flag loads with the other A1 registers, on the leaf of the stage 1 clock
# gate whose sinks lie nearest the A2 registers. It is a scan flop like every other, and goes
# into the chain after a register of the same leaf (the chain runs from QN to the next SI).
set head_x 0
set head_y 0
foreach register $head_registers {
  lassign [$register getLocation] x y
  set head_x [expr {$head_x + $x / [llength $head_registers]}]
  set head_y [expr {$head_y + $y / [llength $head_registers]}]
}
set best_leaf NULL
set best_distance 1e12
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match *u_append*stage1_clk* [$net getName]]} {
    continue
  }
  set sinks {}
  set links {}
  foreach iterm [signal_loads $net] {
    set sink [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$sink findITerm SI] == "NULL"} {
      continue
    }
    lappend sinks $sink
    foreach load [signal_loads [pin_net $sink QN]] {
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend links [list $sink $load]
      }
    }
  }
  if {[llength $links] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $sinks]}]
    set y [expr {$y + $sink_y / [llength $sinks]}]
  }
  set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set best_leaf $net
    set best_links $links
  }
}
if {$best_leaf == "NULL"} {
  utl::error FLW 965 "no leaf of the stage 1 clock gate has a scan flop that drives another"
}
set best_distance 1e12
foreach link $best_links {
  lassign [[lindex $link 0] getLocation] x y
  set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    lassign $link chain_before chain_after
  }
}
set chain_net [pin_net $chain_before QN]

set forward_n [new_net u_append/stage1_forward_n]
set flag [add_cell "u_append/stage1_forward\$_DFF_P_" SDFHx1_ASAP7_75t_L \
  [dict create CLK $best_leaf D $same1 QN $forward_n SE [pin_net $chain_before SE] SI $chain_net] \
  [$chain_before getLocation]]
reconnect $chain_after $forward_n

# A2 selects: the result of A2 (written, or kept on a drop) or the heads read
set forward [new_net u_append/stage1_forward]
set forward_write [new_net u_append/forward_write]
set forward_keep [new_net u_append/forward_keep]
# The flag sits with the A1 registers, some 30 um from the A2 ones, and each select drives 15
# gates, so the flag is buffered next to them and the selects are of double strength.
set middle [list [expr {int($head_x)}] [expr {int($head_y)}]]
set forward_far [new_net u_append/stage1_forward_far]
add_cell u_append/eco1_forward_buffer BUFx4_ASAP7_75t_L [dict create A $forward_n Y $forward_far] $middle
add_cell u_append/eco1_forward INVx1_ASAP7_75t_L [dict create A $forward_far Y $forward] $middle
add_cell u_append/eco1_forward_write AND2x4_ASAP7_75t_L [dict create A $forward B $heads_write Y $forward_write] $middle
add_cell u_append/eco1_forward_keep NOR2x2_ASAP7_75t_L [dict create A $forward_far B $heads_write Y $forward_keep] $middle

# A2 head and count: D = forward ? (heads_write ? write entry : register) : heads read
set bit 0
foreach register $head_registers {
  set value [new_net "u_append/stage2_value_$bit"]
  set next [new_net "u_append/stage2_next_$bit"]
  set read_data [pin_net $register D]
  set location [$register getLocation]
  add_cell "u_append/eco1_value_$bit" INVx1_ASAP7_75t_L [dict create A [pin_net $register QN] Y $value] $location
  add_cell "u_append/eco1_next_$bit" AO222x2_ASAP7_75t_L [dict create \
    A1 $forward_write A2 [find_net [bus append_heads_write_entry $bit]] \
    B1 $forward_keep B2 $value C1 $forward_far C2 $read_data Y $next] $location
  reconnect [$register findITerm D] $next
  incr bit
}

# A new cell without a given start goes to the mean location of the cells that it connects,
# and the legalizer then takes every new cell to the nearest free sites. Fill and decap cells
# near each start make room, every other cell stays where it is, and the gaps are filled again.
foreach cell $added {
  if {[dict exists $starts $cell]} {
    $cell setLocation {*}[dict get $starts $cell]
    $cell setPlacementStatus PLACED
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst != $cell && [lsearch -exact $added $inst] < 0} {
        lassign [$inst getLocation] other_x other_y
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    lassign [list $head_x $head_y] x y
    set count 1
  }
  $cell setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
  $cell setPlacementStatus PLACED
}

set units [$block getDbUnitsPerMicron]
set reach_x [expr {4 * $units}]
set reach_y [expr {2 * 270}]
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach cell $added {
    lassign [$cell getLocation] cell_x cell_y
    if {abs($x - $cell_x) <= $reach_x && abs($y - $cell_y) <= $reach_y} {
      lappend spacers $inst
      break
    }
  }
}
set fill_masters [lsort -unique [lmap inst $spacers { [$inst getMaster] getName }]]
foreach inst $spacers {
  odb::dbInst_destroy $inst
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement -max_displacement {20 5}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
filler_placement $fill_masters
check_placement -verbose

# Nets whose connections changed lose their old wires and are listed for the routing stage
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Report: added and removed cells, and cells that moved (none but fill)
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && [dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
set report [open $out/6_eco.txt w]
puts $report "start $start"
puts $report "added [llength $added] removed [llength $removed] moved $moved fill_removed [llength $spacers]"
foreach cell $added {
  puts $report "  added [$cell getName] [[$cell getMaster] getName] [$cell getLocation]"
}
foreach line $removed {
  puts $report "  removed $line"
}
puts $report "nets to route [dict size $touched]"
dict for {name net} $touched {
  puts $report "  $name"
}
close $report
utl::info FLW 967 "ECO 1: [llength $added] cells added, [llength $removed] removed, $moved moved, [dict size $touched] nets to route"

# Chain list of the result
source [file join [file dirname [info script]] .. scan_chains.tcl]
write_scan_chains $block $out/scan_chains.txt

write_db $out/6_eco.odb
