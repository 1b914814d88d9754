# Scan chain stitching by location, run once cells have a global placement
set block [ord::get_db_block]
interp recursionlimit {} 100000

# SCAN_DOMAINS pairs each clock port with its chains, SCAN_PARTITIONS gives
# each hardened partition its first chain at this level and its chain count,
# and SCAN_ASYNC_PORTS names inputs that a synchronizer takes in.
set domains $::env(SCAN_DOMAINS)
set partitions [expr {[info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : {}}]
set ::scan_async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clock root: follow the clock net back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root == ""} {
    set driver [driver_of $net]
    if {$driver != "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength [input_pins $inst]] == 1} {
        set root [clock_root [[lindex [input_pins $inst] 0] getNet]]
      }
    }
  }
  set clock_root_of($net) $root
  return $root
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match -nocase *clk [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  return NULL
}

# Sources of a net's fan-in cone: the clocks of the registers and macros that
# launch into it, and "async" for asynchronous ports and set/reset flops
proc cone_sources {net} {
  global cone_of scan_async_ports
  if {$net == "NULL"} {
    return {}
  }
  if {[info exists cone_of($net)]} {
    return $cone_of($net)
  }
  set cone_of($net) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[lsearch -exact $scan_async_ports [$bterm getName]] >= 0} {
      lappend sources async
    }
  }
  set driver [driver_of $net]
  if {$driver != "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set clock [clock_pin $inst]
    if {[string match DFFASR* $master]} {
      lappend sources async
    } elseif {$clock != "NULL"} {
      lappend sources [clock_root [$clock getNet]]
    } else {
      foreach pin [input_pins $inst] {
        lappend sources {*}[cone_sources [$pin getNet]]
      }
    }
  }
  set cone_of($net) [lsort -unique $sources]
  return $cone_of($net)
}

# Scan flops by clock domain
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 911 "[$inst getName] is clocked by '$clock', which has no scan chain"
  }
  dict lappend flops_of $clock $inst
}

# A synchronizer's first stage samples another domain or an asynchronous
# source. It must not end a chain, where it would drive scan_out directly.
proc may_end_chain {flop clock} {
  set qn_net [[$flop findITerm QN] getNet]
  if {$qn_net != "NULL" && [llength [$qn_net getBTerms]] > 0} {
    return 0
  }
  foreach source [cone_sources [[$flop findITerm D] getNet]] {
    if {$source != $clock} {
      return 0
    }
  }
  return 1
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 912 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan_out low; drop that tie before the port takes the chain
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 913 "no port $name"
  }
  set old_net [$bterm getNet]
  if {$old_net == $net} {
    return
  }
  if {$old_net != "NULL"} {
    $bterm disconnect
    set iterms [$old_net getITerms]
    if {[llength [$old_net getBTerms]] == 0 && [llength $iterms] <= 1} {
      foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
          utl::error FLW 918 "$name was driven by [$inst getName], not by a tie cell"
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}

# Serpentine order within a band of rows, so that neighbours on a chain are neighbours on the die
proc serpentine {flops row_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 917 "port $name is not placed"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst point} {
  lassign [$inst getLocation] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set row_height [expr {10 * [$block getDbUnitsPerMicron]}]

dict for {clock chains} $domains {
  set flops [expr {[dict exists $flops_of $clock] ? [dict get $flops_of $clock] : {}}]
  set count [llength $chains]
  if {[llength $flops] < $count} {
    utl::error FLW 914 "[llength $flops] scan flops on $clock cannot fill $count chains"
  }

  # Horizontal bands of equal flop count, one per chain
  set by_height {}
  foreach flop $flops {
    lappend by_height [list [lindex [$flop getLocation] 1] $flop]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set total [llength $by_height]

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set band {}
    foreach item [lrange $by_height $first $last] {
      lappend band [lindex $item 1]
    }
    set order [serpentine $band $row_height]

    # Run the chain toward its scan_out pin, so that the last flop carries no long wire
    set out_pin [port_location $block "scan_out\[$chain\]"]
    if {[distance [lindex $order 0] $out_pin] < [distance [lindex $order end] $out_pin]} {
      set order [lreverse $order]
    }

    # Move the nearest flop that may end a chain to its end
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && ![may_end_chain [lindex $order $end] $clock]} {
      incr end -1
    }
    if {$end < 0} {
      utl::error FLW 915 "chain $chain on $clock has no flop that may end it"
    }
    set tail [lindex $order $end]
    set order [concat [lreplace $order $end $end] [list $tail]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      if {[$si getNet] != "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$flop getId]"]
        [$flop findITerm QN] connect $previous
      }
    }
    drive_port $block "scan_out\[$chain\]" $previous

    puts $report "chain $chain clock $clock length [llength $order]"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
    utl::info FLW 910 "scan chain $chain: [llength $order] flops on $clock"
  }
}

# Partition chains pass straight through this level. The RTL wires them and
# the port buffers may stand between, so they are traced, never rewired.
proc source_net {net} {
  set driver [driver_of $net]
  while {$driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[lindex [input_pins [$driver getInst]] 0] getNet]
    set driver [driver_of $net]
  }
  return $net
}

foreach {partition first count} $partitions {
  set inst [$block findInst $partition]
  if {$inst == "NULL"} {
    utl::error FLW 916 "no partition $partition"
  }
  for {set index 0} {$index < $count} {incr index} {
    set chain [expr {$first + $index}]
    set scan_in [[$inst findITerm "scan_in\[$index\]"] getNet]
    if {$scan_in == "NULL" || [source_net $scan_in] != [port_net $block "scan_in\[$chain\]"]} {
      utl::error FLW 919 "scan_in\[$chain\] does not reach $partition/scan_in\[$index\]"
    }
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$scan_out == "NULL" || [source_net $scan_out] != [[$inst findITerm "scan_out\[$index\]"] getNet]} {
      utl::error FLW 919 "$partition/scan_out\[$index\] does not reach scan_out\[$chain\]"
    }
    puts $report "chain $chain partition $partition chain $index"
  }
}
close $report
