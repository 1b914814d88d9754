# Connection check of the top's ECO 2 result against the gate netlist eco/eco2/top_logic.v:
#   openroad -no_init -exit eco/eco2/top_check.tcl
# ECO_OUT names the result folder as for eco/eco2/top.tcl, ECO_CHECK another database. It
# ends in an error at the first fault.
set out_dir build/eco/eco2/oit_resolver-dev
if {[info exists ::env(ECO_OUT)]} {
  set out_dir $::env(ECO_OUT)
}
set result $out_dir/6_eco.odb
if {[info exists ::env(ECO_CHECK)]} {
  set result $::env(ECO_CHECK)
}
read_db $result
set block [ord::get_db_block]
set netlist [file join [file dirname [info script]] top_logic.v]

proc fault {message} {
  utl::error FLW 923 $message
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The net a signal comes from, back through buffers and repeaters
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# A net by its driver, or by its port
proc origin {net} {
  set driver [driver_of $net]
  if {$driver != "NULL"} {
    return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  return "port [join [lmap bterm [$net getBTerms] { $bterm getName }]]"
}

proc register_qn {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fault "[llength $found] registers are named $name"
  }
  return [[[lindex $found 0] findITerm QN] getNet]
}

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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Bank abstract and its pin
set master [[$block findInst u_bank0] getMaster]
set mterm [$master findMTerm sts_drop]
if {$mterm == "NULL" || [$mterm getIoType] ne "OUTPUT"} {
  fault "the bank abstract has no output sts_drop"
}
set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
set overflow [lindex [[lindex [[$master findMTerm sts_overflow] getMPins] 0] getGeometry] 0]
set busy [lindex [[lindex [[$master findMTerm sts_busy] getMPins] 0] getGeometry] 0]
if {[[$box getTechLayer] getName] ne "M5" || [$box xMin] - [$overflow xMin] != [$overflow xMin] - [$busy xMin] ||
    [$box yMax] != [$master getHeight] || [$box xMax] - [$box xMin] != [$overflow xMax] - [$overflow xMin] ||
    [$box yMin] != [$overflow yMin]} {
  fault "sts_drop of the bank abstract is not one pitch east of sts_overflow on M5"
}

# Expected source of each netlist input port
set sources [dict create \
  core_reset [register_qn "u_core_reset.resample_second_n\\\[0\\\]"] \
  ring_reset_core [register_qn u_ring_reset_core.resample_second_n] \
  quad_valid [[$block findBTerm quad_valid] getNet] \
  quad_last [[$block findBTerm quad_last] getNet] \
  ready_n [register_qn u_input.ready] \
  request_seen_n [register_qn "u_bridge_core.u_request_sync.stage\\\[0\\\]\\\[2\\\]"] \
  acknowledge_toggle_n [register_qn u_bridge_core.acknowledge_toggle]]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set sources "request_address_n\[$bit\]" [register_qn "u_ring_node.request_address\\\[$bit\\\]"]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set iterm [[$block findInst u_bank$bank] findITerm sts_drop]
  if {[$iterm getNet] == "NULL"} {
    fault "u_bank$bank/sts_drop is not connected"
  }
  dict set sources "bank_drop\[$bank\]" [$iterm getNet]
}

# Cells and pins of the netlist
set handle [open $netlist]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set cells [regexp -all -inline {\s([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $text]
if {[llength $cells] == 0 || [llength $cells] / 4 != [regexp -all {_ASAP7_75t_} $text]} {
  fault "cannot read the cells of $netlist"
}
set ports [dict create]
foreach {all direction name} [regexp -all -inline {\s(input|output)\s+(\\\S+|\w+)\s*;} $text] {
  dict set ports [string trimleft $name \\] $direction
}

set checked 0
set flops {}
set net_of [dict create]
foreach {all master name pins} $cells {
  set name [string trimleft $name \\]
  if {[string match DFFHQN* $master]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set master SDFHx1_ASAP7_75t_L
    lappend flops $inst
  } else {
    set inst [$block findInst "eco2[string trimright $name _]"]
  }
  if {$inst == "NULL" || [[$inst getMaster] getName] ne $master} {
    fault "no $master for netlist cell $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] == "NULL"} {
      fault "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    incr checked
  }
  foreach {all pin net_name} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $pins] {
    set net_name [string trimleft $net_name \\]
    set net [[$inst findITerm $pin] getNet]
    if {$net_name eq "core_clk"} {
      if {[clock_root $net] ne "core_clk"} {
        fault "[$inst getName]/$pin is not on a leaf of core_clk"
      }
    } elseif {[dict exists $sources $net_name]} {
      if {[source_of $net] != [dict get $sources $net_name]} {
        fault "[$inst getName]/$pin comes from [origin [source_of $net]], not from [origin [dict get $sources $net_name]] as $net_name"
      }
    } elseif {[string match read_data_next_old* $net_name]} {
      regexp {\[(\d+)\]} $net_name -> bit
      set driver [driver_of $net]
      if {$driver == "NULL" || [string match eco2* [[$driver getInst] getName]]} {
        fault "[$inst getName]/$pin does not take A's D input of read_data\[$bit\]"
      }
      dict lappend net_of $net_name $net
    } elseif {[string match read_data_next* $net_name]} {
      regexp {\[(\d+)\]} $net_name -> bit
      set register_d [[[$block findInst "u_bridge_core.read_data\\\[$bit\\\]\$_SDFFCE_PN0P_"] findITerm D] getNet]
      if {$register_d != $net} {
        fault "[$inst getName]/$pin does not drive u_bridge_core.read_data\[$bit\]/D"
      }
    } else {
      dict lappend net_of $net_name [source_of $net]
    }
  }
}

# Pins of one netlist net share one net of the top, a repeater between allowed
dict for {net_name nets} $net_of {
  if {[llength [lsort -unique $nets]] != 1} {
    fault "the pins of netlist net $net_name are on [llength [lsort -unique $nets]] nets"
  }
}

# Scan: each new flop has its scan enable and stands in a chain
foreach flop $flops {
  foreach pin {SE SI} {
    if {[[$flop findITerm $pin] getNet] == "NULL"} {
      fault "[$flop getName]/$pin is not connected"
    }
  }
  if {[source_of [[$flop findITerm SE] getNet]] != [[$block findBTerm scan_en] getNet]} {
    fault "[$flop getName]/SE does not take scan_en"
  }
  set chained 0
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set chained 1
    }
  }
  if {!$chained} {
    fault "[$flop getName]/QN drives no SI"
  }
}
utl::info FLW 924 "ECO 2 top: [expr {[llength $cells] / 4}] netlist cells with $checked pins connected, the four sts_drop pins and [dict size $sources] sources as the netlist has them"
