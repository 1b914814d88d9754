# Chain list of an ECO's bank, traced from each scan_in through the flops' SI and QN, for the
# scan shift check (scripts/scan/scan_shift.py --chains). Hold and port buffers may stand
# between a QN and the next SI, beside the QN's functional loads.
proc chain_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach one $nets {
      if {[lsearch -glob [lmap port [$one getBTerms] { $port getName }] scan_out*] >= 0} {
        return END
      }
      foreach iterm [$one getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return NULL
}

proc write_scan_chains {block path} {
  set chains [open $path w]
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
    set flops {}
    set flop [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne "END"} {
      if {$flop eq "NULL" || [llength $flops] > 100000} {
        utl::error FLW 969 "scan chain $chain ends without reaching its scan_out"
      }
      lappend flops [$flop getName]
      set flop [chain_next [[$flop findITerm QN] getNet]]
    }
    puts $chains "chain $chain clock core_clk length [llength $flops]"
    foreach name $flops {
      puts $chains "  $name"
    }
  }
  close $chains
}

# Alone: openroad -no_init -exit eco/scan_chains.tcl with ECO_DB and CHAINS
if {[info exists ::env(CHAINS)] && [info exists ::env(ECO_DB)]} {
  read_db $::env(ECO_DB)
  write_scan_chains [ord::get_db_block] $::env(CHAINS)
}
