# Design rule check of an ECO stage's routed result, as the router's own checker sees the whole
# layout: eco/eco_stage.tcl runs it after the held route (eco/hold_route.py), whose scratch
# session checks the new wires only against held special wires. Writes the markers to
# CHECK_OUT and their count to the log.
# Run as: openroad -no_init -exit -threads N eco/check_route.tcl, with CHECK_ODB and CHECK_OUT
read_db $::env(CHECK_ODB)
drt::check_drc -output_file $::env(CHECK_OUT) -marker_name eco_check
set category [[ord::get_db_block] findMarkerCategory eco_check]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
utl::info FLW 929 "$count markers in the check of [file tail $::env(CHECK_ODB)]"
