# Scan flop swap, run after the floorplan is initialized
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQNxN becomes SDFHxN of the same Vt. Both have only QN, so the
# polarity of every register is kept. The masters differ in pin count,
# which swapMaster refuses, so each flop is created again under its own name.
set swapped 0
foreach flop [$block getInsts] {
  set old_master [[$flop getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $old_master -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${flavor}]
  if {$scan_master == "NULL"} {
    utl::error FLW 901 "no scan twin for $old_master"
  }

  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  if {[string match DFFHQ* [[$inst getMaster] getName]]} {
    incr remaining
  }
}
if {$remaining > 0} {
  utl::error FLW 902 "$remaining plain flops left after the scan swap"
}
utl::info FLW 900 "scan swap: $swapped flops now SDFH"
