# ECO stage on a level's routed database: the netlist edits, then the routing of what they touched
# The clock tree stays as it is: no tree or repair step runs here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Edits inside an incremental global route, so that the nets they change get new guides
global_route -start_incremental
foreach script $::env(ECO_SCRIPTS) {
  source $script
}
global_route -end_incremental

# With ECO_HOLD_WIRES = 1, only the nets that the edits left without wires are routed (and,
# with ECO_FREE_OVER_NEW = 1, those with wires over a new cell), and every other wire stays
# as it is (eco/hold_route.py, in a session of its own)
# With ECO_CHECK_ROUTE = 1 as well, the router's checker then reads the whole result
# (eco/check_route.tcl). The held route sees held wires as special ones, and on the closure of
# commit 5eaf36f sign-off found 46 markers between held and new wires (corner and end-of-line
# spacing) that the held route had not. Each held net in a marker with a net that the route
# made is then routed as well, and the held route starts again from the edited design, at
# most ECO_CHECK_ROUNDS times. Markers among held nets alone stood in the routed start too
# (81 on the top's final stage, which sign-off's routing check passed) and are counted only.
if {[info exists ::env(ECO_HOLD_WIRES)] && $::env(ECO_HOLD_WIRES) == 1} {
  global_connect
  check_placement
  set ::env(ECO_UNROUTED) $::env(ECO_RESULTS)/6_eco_unrouted
  set ::env(ECO_OUT_ODB) $::env(ECO_RESULTS)/6_1_fill.odb
  set ::env(ECO_THREADS) [ord::thread_count]
  set ::env(ECO_FREE_NETS) $::env(ECO_RESULTS)/6_eco_free_nets.txt
  write_db $::env(ECO_UNROUTED).odb
  write_def $::env(ECO_UNROUTED).def
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
  set here [file dirname [info script]]
  set check [expr {[info exists ::env(ECO_CHECK_ROUTE)] && $::env(ECO_CHECK_ROUTE) == 1}]
  set rounds [expr {[info exists ::env(ECO_CHECK_ROUNDS)] ? $::env(ECO_CHECK_ROUNDS) : 4}]
  set free_nets {}
  for {set round 1} {1} {incr round} {
    set handle [open $::env(ECO_FREE_NETS) w]
    puts -nonewline $handle [join $free_nets \n]
    close $handle
    exec openroad -python -no_init [file join $here hold_route.py] >@ stdout 2>@ stderr
    if {!$check} {
      break
    }
    set report $::env(ECO_RESULTS)/eco_check_route_$round.rpt
    set ::env(CHECK_ODB) $::env(ECO_OUT_ODB)
    set ::env(CHECK_OUT) $report
    exec openroad -no_init -exit -threads [ord::thread_count] [file join $here check_route.tcl] >@ stdout 2>@ stderr
    set handle [open $report]
    set text [read $handle]
    close $handle
    set handle [open $::env(ECO_OUT_ODB).routed]
    set routed [split [string trim [read $handle]] \n]
    close $handle
    set markers 0
    set own 0
    set alone 0
    set nets {}
    foreach {all srcs} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
      incr markers
      set names {}
      foreach {one name} [regexp -all -inline {net:(\S+)} $srcs] {
        if {$name ni {VDD VSS}} {
          lappend names $name
        }
      }
      set mine 0
      set held {}
      foreach name $names {
        if {$name in $routed} {
          incr mine
        } else {
          lappend held $name
        }
      }
      if {$mine == 0} {
        continue
      }
      incr own
      if {$held eq {}} {
        incr alone
      }
      lappend nets {*}$held
    }
    set nets [lsort -unique $nets]
    utl::info FLW 1001 "check of the held route, round $round: $markers markers, $own with a net that it routed ($alone among those nets alone), [llength $nets] held nets in them to route too"
    if {$nets eq {}} {
      if {$alone > 0} {
        utl::warn FLW 1003 "$alone markers lie among the routed nets alone; the held route's own checker passed them, and sign-off's routing check decides ($report)"
      }
      break
    }
    if {$round >= $rounds} {
      utl::error FLW 1002 "after $round rounds the held route still leaves $own markers with its nets ($report)"
    }
    lappend free_nets {*}$nets
  }
  file delete $::env(ECO_UNROUTED).odb $::env(ECO_UNROUTED).def
  exit
}

# Detailed routing as in the flow's route step
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# With ECO_REROUTE_ALL = 1, every signal net loses its wires and keeps its guides, so that the
# route starts from the guides alone, as the flow's route step did. Started from the routed
# wires, the whole-top route of the new top stalled (2026-12-26-closure-2); from the guides
# alone, the same edits routed to 0 markers in five iterations (2026-12-26-closure-probe-3).
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  utl::info FLW 1004 "the wires of $cleared nets go; the route starts from their guides"
}

# The router can stop on a pin that the ECO did not touch, with no access point (DRT-1231),
# beside wiring that it keeps. The pin's net then loses its wires, keeps its guides, and the
# route starts again.
set freed {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt -verbose 1 {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231" || $attempt > 4
      || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [lsearch -exact $freed $pin] >= 0} {
    error "DRT-1231 on $pin, which could not be freed"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend freed $pin
  utl::warn FLW 972 "no access point on $pin: the wires of [$net getName] go, and the route starts again"
}
set markers [detailed_route_num_drvs]
utl::info FLW 970 "$markers routing markers after the ECO"
if {$markers > 0} {
  utl::error FLW 971 "the ECO's routing left $markers markers"
}

global_connect
check_placement
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
