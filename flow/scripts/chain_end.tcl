# Scan chain ends on the routed top: the closure stage's first script
#
# A synchronizer's stage before its last must feed the next stage alone. Sign-off's crossings
# check fails one that drives a scan_out port. The chain stitch (scan_stitch.tcl) keeps a
# synchronizer's first stage off a chain's end, but on the top of commit 3ce0e39 it ended
# chain 12 on the bridge's request synchronizer's second stage, u_request_sync.stage[0][1].
# For each of this level's chains that ends on such a stage, the stage and the flop before
# it on the chain trade places: each takes the other's scan input, and the buffers between
# them and towards the port stay where they are. The flop before it then drives the port.
# The nets whose pins change lose their wires, and the ECO stage routes them again.
#
# The chain list that the stitch wrote (REPORTS_DIR of the routed start) is written again
# beside the stage's results (ECO_RESULTS/scan_chains.txt) with each such pair in its new order,
# for the scan shift check of the closed top (scripts/scan/scan_shift.py --chains).
#
# Stages are known by name, as the target check (scripts/check_targets.py) knows them:
# oit_sync's flop of stage i, bit b, is stage[b][i], and the reset synchronizers' first
# stage is resample_first.

set block [ord::get_db_block]
set ::chain_end_touched {}

proc chain_end_sync_stage {inst} {
  global block
  set name [$inst getName]
  if {[regexp {resample_first} $name]} {
    return 1
  }
  if {[regexp {^(.*stage\\?\[\d+\\?\]\\?\[)(\d+)(\\?\].*)$} $name -> head stage tail]} {
    return [expr {[$block findInst "$head[expr {$stage + 1}]$tail"] ne "NULL"}]
  }
  return 0
}

# The output pin that drives a net, and the element on a net that leads, through buffers
# and delay cells, to a given input pin or port
proc chain_end_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc chain_end_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
# From a flop's scan input back to the flop whose QN starts the chain link: returns
# {flop element}, where element is the pin or port on that flop's QN net that starts it
proc chain_end_back {iterm} {
  set element $iterm
  set net [$iterm getNet]
  while {1} {
    set driver [chain_end_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![chain_end_is_buffer $inst]} {
      return [list $inst $element]
    }
    set element [$inst findITerm A]
    set net [$element getNet]
  }
}

proc chain_end_touch {net} {
  if {$net ne "NULL"} {
    lappend ::chain_end_touched [$net getName]
  }
}

set swapped 0
set ::chain_end_pairs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  # From the port back to the last flop
  set out_element $bterm
  set driver [chain_end_driver $net]
  while {$driver ne "NULL" && [chain_end_is_buffer [$driver getInst]]} {
    set out_element [[$driver getInst] findITerm A]
    set driver [chain_end_driver [$out_element getNet]]
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set last [$driver getInst]
  if {![chain_end_sync_stage $last]} {
    continue
  }
  set back [chain_end_back [$last findITerm SI]]
  if {$back eq {}} {
    utl::error FLW 903 "chain $chain: no flop before [$last getName]"
  }
  lassign $back previous link_element
  if {[chain_end_sync_stage $previous] || [$previous findITerm SI] eq "NULL"} {
    utl::error FLW 903 "chain $chain: [$last getName] and the flop before it, [$previous getName], may not end it"
  }
  set previous_si [$previous findITerm SI]
  set last_si [$last findITerm SI]
  set before_net [$previous_si getNet]
  set link_net [$last_si getNet]
  set previous_qn [[$previous findITerm QN] getNet]
  set last_qn [[$last findITerm QN] getNet]
  foreach touched_net [list $before_net $link_net $previous_qn $last_qn] {
    chain_end_touch $touched_net
  }

  # The last flop takes the scan input of the flop before it
  $previous_si disconnect
  $last_si disconnect
  $last_si connect $before_net
  # The link between them now runs from the last flop to the flop before it
  if {$link_element eq $last_si} {
    $previous_si connect $last_qn
  } else {
    $link_element disconnect
    $link_element connect $last_qn
    $previous_si connect $link_net
  }
  # The flop before it drives the way to the port
  if {$out_element eq $bterm} {
    $bterm disconnect
    $bterm connect $previous_qn
  } else {
    $out_element disconnect
    $out_element connect $previous_qn
  }
  incr swapped
  dict set ::chain_end_pairs $chain [list [$previous getName] [$last getName]]
  utl::info FLW 936 "chain $chain ended on [$last getName]; it trades places with [$previous getName], which now ends the chain"
}

foreach name [lsort -unique $::chain_end_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 939 "$swapped chain ends moved off a synchronizer stage, [llength [lsort -unique $::chain_end_touched]] nets to route"

# The chain list: the stitch's, with each moved pair in its new order. A pair that is not the
# last two flops of its chain in that list stops the stage.
set source_list [file join $::env(REPORTS_DIR) scan_chains.txt]
if {![file exists $source_list]} {
  utl::error FLW 1005 "no chain list $source_list from the stitch"
}
set handle [open $source_list]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set chain ""
set own {}
foreach line $lines {
  if {[regexp {^chain (\d+) clock \S+ length \d+$} $line -> chain]} {
    dict set own $chain {}
  } elseif {[regexp {^chain \d+ partition } $line]} {
    set chain ""
  } elseif {$chain ne "" && [regexp {^  (\S+)$} $line -> name]} {
    dict lappend own $chain $name
  } else {
    utl::error FLW 1005 "$source_list: unparsed line '$line'"
  }
}
dict for {chain pair} $::chain_end_pairs {
  if {![dict exists $own $chain] || [lrange [dict get $own $chain] end-1 end] ne $pair} {
    utl::error FLW 1005 "chain $chain of $source_list does not end on [join $pair {, }]"
  }
}
set handle [open [file join $::env(ECO_RESULTS) scan_chains.txt] w]
set chain ""
set index 0
foreach line $lines {
  if {[regexp {^chain (\d+) clock } $line -> chain]} {
    set index 0
    set length [llength [dict get $own $chain]]
  } elseif {[regexp {^chain \d+ partition } $line]} {
    set chain ""
  } elseif {$chain ne "" && [dict exists $::chain_end_pairs $chain] && $index >= $length - 2} {
    set line "  [lindex [dict get $::chain_end_pairs $chain] [expr {$length - 1 - $index}]]"
  }
  if {$chain ne "" && [string match "  *" $line]} {
    incr index
  }
  puts $handle $line
}
close $handle
utl::info FLW 1006 "chain list with [dict size $::chain_end_pairs] reordered chain ends: [file join $::env(ECO_RESULTS) scan_chains.txt]"
