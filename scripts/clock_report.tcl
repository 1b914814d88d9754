# Clock insertion delay and skew of one level at one corner
foreach name {LEVEL CORNER ODB_FILE SPEF_FILE SDC_FILE REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock report: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set libs_name "[string toupper $corner]_LIB_FILES"
if {![info exists ::env($libs_name)]} {
  puts "FAIL clock report: $libs_name is not set, so the $corner corner has no libraries"
  exit 1
}
set lib_files $::env($libs_name)

# Inputs
# A SPEF_FILE of "placement" estimates the wires from placement, for a database
# taken after the clock tree and before routing.
set inputs [concat $lib_files [list $::env(ODB_FILE) $::env(SDC_FILE)]]
if {$::env(SPEF_FILE) != "placement"} {
  lappend inputs $::env(SPEF_FILE)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "FAIL clock report: no file $file"
    exit 1
  }
}

foreach file $lib_files {
  read_liberty $file
}
read_db $::env(ODB_FILE)
if {$::env(SPEF_FILE) == "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF_FILE)
}

# The constraints as the flow reads them after the tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Insertion delays are reported without the constraints' derates, which only
# the timing at sign-off applies, so that the figures compare with the tree
# builder's own. The port's driving cell still makes early arrivals about 10 ps
# shorter than late ones, so only late arrivals are taken.
unset_timing_derate

# Macros are no sinks of the tree; clock gates drive it
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc arrival_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "FAIL clock report: no clock arrival at [get_full_name $pin] ($arrival)"
    exit 1
  }
  return $arrival
}

set report [open $::env(REPORT) w]
puts $report "Clock tree of $level at the $corner corner: late arrivals from the clock port, without derates"
puts $report "Database [file tail $::env(ODB_FILE)], parasitics [file tail $::env(SPEF_FILE)], constraints [file tail $::env(SDC_FILE)]"
puts $report ""
puts $report [format "%-10s %9s %8s %8s %8s %8s" clock registers "min ps" "max ps" "mean ps" "skew ps"]

# Register clock pins of each clock
set means {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  set arrivals {}
  foreach pin [get_pins [all_registers -clock $clock_name -clock_pins -edge_triggered]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $macro_masters $master] >= 0 || [string match ICG* $master]} {
      continue
    }
    lappend arrivals [arrival_of $pin]
  }
  if {[llength $arrivals] == 0} {
    puts "FAIL clock report: $clock_name reaches no register"
    exit 1
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock_name $mean
  puts $report [format "%-10s %9d %8.1f %8.1f %8.1f %8.1f" $clock_name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

# Clock pins of the macros (SRAMs in a bank, partitions at the top) against the registers' mean
set rows {}
foreach inst [get_cells *] {
  if {[lsearch -exact $macro_masters [get_property $inst ref_name]] < 0} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      puts "FAIL clock report: [get_full_name $pin] has no clock"
      exit 1
    }
    set clock_name [get_property [lindex $clocks 0] name]
    set arrival [arrival_of $pin]
    lappend rows [list [get_full_name $pin] $clock_name $arrival [expr {$arrival - [dict get $means $clock_name]}]]
  }
}
if {[llength $rows] > 0} {
  puts $report ""
  puts $report [format "%-36s %-10s %10s %12s" "macro clock pin" clock "arrival ps" "to mean ps"]
  foreach row [lsort -index 0 $rows] {
    puts $report [format "%-36s %-10s %10.1f %12.1f" {*}$row]
  }
}

puts $report ""
puts $report "The specification sets no skew limit, so the skew is recorded and not judged."
close $report
puts "PASS clock report of $level at $corner written to $::env(REPORT)"
