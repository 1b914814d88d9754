# Simulation netlist of one level, and its scan paths traced from the database
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Physical-only cells: taps, fillers, decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# A net that shares an instance's name makes the netlist illegal, so it is
# renamed in this session only and counted in the trace
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] != "NULL"} {
    set new_name "${name}_net"
    while {[$block findNet $new_name] != "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back from a net through buffers and inverters to the pin or port that drives it
proc trace_back {net} {
  set buffers 0
  set inverters 0
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [list "port [$bterm getName]" $buffers $inverters]
      }
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return [list "undriven net [$net getName]" $buffers $inverters]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    } elseif {[regexp {^INV} $master]} {
      incr inverters
    } else {
      return [list "pin [$inst getName]/[[$driver getMTerm] getName]" $buffers $inverters]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "open input" $buffers $inverters]
}

# Each link of a chain must come from the element listed before it
proc check_link {chain where net expected} {
  global links
  lassign [trace_back $net] source buffers inverters
  dict incr links($chain) buffers $buffers
  dict incr links($chain) inverters $inverters
  if {$source != $expected && ![dict exists $links($chain) break]} {
    dict set links($chain) break "$where is driven from $source, not from $expected"
  }
}

proc pin_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc finish_chain {chain previous} {
  set out_net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  check_link $chain "scan_out\[$chain\]" $out_net $previous
}

# Chains as the flow listed them
set chains [open $::env(SCAN_CHAINS)]
set chain ""
while {[gets $chains line] >= 0} {
  if {[regexp {^chain (\d+) clock \S+ length \d+$} $line -> number]} {
    if {$chain != ""} {
      finish_chain $chain $previous
    }
    set chain $number
    set links($chain) [dict create buffers 0 inverters 0]
    set previous "port scan_in\[$chain\]"
  } elseif {[regexp {^chain (\d+) partition (\S+) chain (\d+)$} $line -> number partition inner]} {
    if {$chain != ""} {
      finish_chain $chain $previous
    }
    set chain $number
    set links($chain) [dict create buffers 0 inverters 0]
    check_link $chain "$partition/scan_in\[$inner\]" [pin_net $partition "scan_in\[$inner\]"] "port scan_in\[$chain\]"
    set previous "pin $partition/scan_out\[$inner\]"
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    check_link $chain "$flop/SI" [pin_net $flop SI] $previous
    set previous "pin $flop/QN"
  }
}
if {$chain != ""} {
  finish_chain $chain $previous
}
close $chains

set trace [open $::env(TRACE) w]
puts $trace "renamed $renamed"
foreach chain [lsort -integer [array names links]] {
  set found $links($chain)
  set text "chain $chain buffers [dict get $found buffers] inverters [dict get $found inverters]"
  if {[dict exists $found break]} {
    append text " break [dict get $found break]"
  }
  puts $trace $text
}
close $trace
