# Flat timing of one mode at one corner, across the levels (run in sta by scripts/flat_timing.py)
set out $::env(FLAT_OUT)
set partitions $::env(FLAT_PARTITIONS)
file mkdir $out
set facts [open $out/facts.tsv w]

proc emit {args} {
  puts $::facts [join $args \t]
  flush $::facts
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# Owner of an instance or pin: the partition it lies in, or the top
proc owner {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

# The path divider stays at /. The reader maps each SPEF's own divider, which is
# | in the bank's because its names hold slashes (u_heads/u_macro).
proc read_parasitics {} {
  foreach {path file} $::env(FLAT_SPEF) {
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}

# A driver with no load (an unread port, a spare SRAM output, a tree's dummy
# load) has no wire to extract
proc unloaded {name} {
  set port [get_ports -quiet $name]
  set pin [expr {[llength $port] ? [sta::get_port_pin_error pin $port] : [get_pins -quiet $name]}]
  if {[llength $pin] != 1 || [get_full_name $pin] ne [string map {\\ {}} $name]} {
    return 0
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 0
      }
    }
    $edges finish
  }
  return 1
}

# A path with both ends in one partition may still run through the top
proc leaves {group path_end} {
  foreach point [get_property $path_end points] {
    if {[owner [get_full_name [get_property $point pin]]] ne $group} {
      return 1
    }
  }
  return 0
}

if {[catch {

  # Libraries, netlists and parasitics
  suppress_msg 1212
  foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)
  set missing {}
  foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
      dict incr missing [[$instance cell] name]
    }
  }
  if {[dict size $missing]} {
    error "cells with no Liberty view: $missing"
  }
  emit cells [llength [sta::network_leaf_instances]]
  read_parasitics

  # Constraints of the mode
  # Port budgets count from the mean clock arrival at the top's own
  # registers, as in the top's sign-off, where the partitions are views
  # (interface, section Top ports). The SDC reads sign-off's helper,
  # whose mean takes every register it sees: each time the helper is read,
  # its list of registers here loses the partitions' registers.
  set ::clock_tree_built 1
  cd $::env(FLAT_ROOT)
  rename source source_file
  proc source {args} {
    set result [uplevel 1 [list source_file {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::clock_arrival::latencies] ne ""} {
      rename ::clock_arrival::latencies ::clock_arrival::latencies_every
      proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [::clock_arrival::latencies_every $skip] {
          dict for {pin corners} $pins {
            if {[owner [sta::get_full_name $pin]] eq "top"} {
              dict set found $clock $pin $corners
            }
          }
        }
        return $found
      }
      incr ::top_reference
    }
    return $result
  }
  set ::top_reference 0
  foreach sdc $::env(FLAT_SDC) {
    uplevel #0 [list source $sdc]
  }
  rename source {}
  rename source_file source
  if {$::top_reference == 0} {
    error "the constraints never read the clock arrival helper, so the port reference is unknown"
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # The top's SDC does not see the SRAMs, which sit in the banks. They have
  # only a typical view, so they keep the 10% derate of the bank's SDC here.
  set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34 */fakeram7_256x32}]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late -cell_delay 1.10 $memories

  # Read the parasitics again. A set_load after the SDC's first clock arrival
  # would not reach the nets that were reduced for that arrival.
  read_parasitics

  # Annotation
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
          $annotation -> count listed partial]} {
    error "cannot read report_parasitic_annotation"
  }
  set names [lmap line [split [string trim $listed] \n] { string trim $line }]
  if {[llength $names] != $count} {
    error "report_parasitic_annotation lists [llength $names] unannotated drivers and counts $count"
  }
  set unloaded 0
  foreach name $names {
    if {[unloaded $name]} {
      incr unloaded
    }
  }
  emit annotation [expr {$count - $unloaded}] $partial $unloaded
  set listing [open $out/unannotated.txt w]
  puts $listing $annotation
  close $listing

  # Path groups by owner of both ends. Paths that no group takes cross a
  # partition's boundary and stay in the timer's own groups. Clock ports are
  # left out of the top's startpoints, because a -from on a clock source
  # would take every path that the clock launches.
  set starts [dict create top [all_inputs -no_clocks]]
  set ends [dict create top [all_outputs]]
  foreach pin [all_registers -clock_pins] {
    dict lappend starts [owner [get_full_name $pin]] $pin
  }
  foreach instance [sta::network_leaf_instances] {
    dict lappend ends [owner [get_full_name $instance]] $instance
  }
  set groups [concat $partitions top]
  foreach group $groups {
    if {![dict exists $starts $group] || ![dict exists $ends $group]} {
      error "$group holds no register or no cell"
    }
    group_path -name $group -from [dict get $starts $group] -to [dict get $ends $group]
  }

  # Worst slack, total negative slack and every failing endpoint of each group
  set negatives [open $out/negative.tsv w]
  foreach {side check} {max setup min hold} {
    set found [dict create]
    set outside [dict create top 0 crossing 0]
    foreach name [sta::path_group_names] {
      set group [expr {$name in $groups ? $name : "crossing"}]
      set path_ends [sta::find_timing_paths -path_delay $side -path_group [list $name] \
        -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
      foreach end $path_ends {
        set pin [get_full_name [$end pin]]
        set slack [$end slack]
        if {![dict exists $found $group $pin] || $slack < [lindex [dict get $found $group $pin] 0]} {
          dict set found $group $pin [list $slack [get_full_name [get_property $end startpoint]] [$end check_role]]
        }
      }
      if {$group in $partitions && [llength $path_ends]} {
        dict set outside $group [leaves $group [lindex $path_ends 0]]
      }
      report_checks -path_delay $side -path_group [list $name] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 >> $out/$check.rpt
    }
    foreach group [concat $groups crossing] {
      if {![dict exists $found $group]} {
        emit group $group $check none
        continue
      }
      set worst ""
      set total 0.0
      set failing 0
      dict for {pin row} [dict get $found $group] {
        lassign $row slack start role
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $start $pin $role]
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
          puts $negatives [join [list $check $group [ps $slack] $start $pin $role] \t]
        }
      }
      lassign $worst slack start pin role
      emit group $group $check [ps $slack] [ps $total] [dict size [dict get $found $group]] $failing $start $pin $role \
        [dict get $outside $group]
    }
  }
  close $negatives

  # Clock latency at the registers of each owner, early and late, from the clock's edge
  set latencies [dict create]
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
      if {$path eq "NULL"} {
        lappend unclocked [get_full_name $pin]
        break
      }
      if {![regexp {(\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
        error "cannot read the clock of [get_full_name $pin] from [$path tag]"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      dict lappend latencies [owner [get_full_name $pin]] $clock $side $latency
    }
  }
  emit unclocked [llength $unclocked] [lrange $unclocked 0 9]
  dict for {group rows} $latencies {
    set by_clock [dict create]
    foreach {clock side latency} $rows {
      dict lappend by_clock $clock,$side $latency
    }
    foreach key [lsort [dict keys $by_clock *,min]] {
      set clock [string range $key 0 end-4]
      set early [dict get $by_clock $clock,min]
      set late [dict get $by_clock $clock,max]
      emit latency $group $clock [ps [tcl::mathfunc::min {*}$early]] [ps [tcl::mathfunc::max {*}$late]] [llength $late]
    }
  }

  # Reference of the port budgets
  foreach clock [all_clocks] {
    emit mean [get_name $clock] [format %.2f [mean_clock_arrival [get_name $clock]]]
  }

  emit done

} message]} {
  emit error [string map {\n " "} $message]
  close $facts
  exit 1
}
close $facts
