run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,core_area_um2,cells,notes
2026-12-22-synth,0684da6,all,synthesis,,,,,,,,78084,trial synthesis at width 16 (bank 6864 each; sorter 46118; top 4510); see trial-synthesis.rst
2026-12-22-place-1,2f2469e,oit_sort,placement,-139.6,-59010.6,,,,5770,12744,,sorter 124 x 103 um (wider than tall) and no setup repair after placement; see placement-first.rst
2026-12-22-place-2,34ea06a,oit_bank,placement,23.0,0.0,,,,1488,10527,7123,44.4% utilization; SLVT 11.9%
2026-12-22-place-2,34ea06a,oit_sort,placement,-3.6,-58.4,,,,6522,12748,49313,95.6 x 133.4 um at 1.4:1; setup repair after placement; SLVT 20.1%
2026-12-22-place-2,34ea06a,oit_resolver,placement,-402.3,-3885.7,,,,1000,92153,5996,partitions by pre-tree abstracts whose clock tree path reads 625 ps; see placement-first.rst
2026-12-22-width8,bbee68b,oit_resolver,bench,,,,,,,,,"bench at SORT_WIDTH 8: 10 runs passed, tile_cycles 2083; see width-8-bench.rst"
2026-12-23-cts-1,2abb878,oit_bank,clock tree,,,,,,,,,SRAMs on the nearest leaf; hold repair stopped at 1953 buffers (RSZ-0060); see bank-clock-tree.rst
2026-12-23-cts-2,2abb878,oit_bank,clock tree,,,,,,,,,own SRAM clock buffers and a 10 ps hold margin; stopped at 1955 buffers (RSZ-0060); see bank-clock-tree.rst
2026-12-23-route-1,1717bb3,oit_bank,signoff,44.0,0.0,-15.0,0,0,1627,10527,,first routed bank: SRAM buffer and net of one name; scan ports unbuffered; see bank-clock-tree.rst
2026-12-23-route-2,770112e,oit_bank,signoff,47.0,0.0,-3.5,0,0,1627,10527,,scan output buffer made a loop through scan_out[0]; gatesim and equivalence failed
2026-12-23-route-3,770112e,oit_bank,signoff,,,0.3,0,642,1666,10527,,hold repair after routing with extraction in the routing session: corner-spacing errors and three wires missing from the GDS
2026-12-23-route-4,4aaf7fd,oit_bank,signoff,50.0,0.0,0.3,0,0,1666,10527,8521,SIGNOFF PASS; IR 0.53%; skew 54 ps; power 58.1 mW
2026-12-23-route-1,4aaf7fd,oit_sort,signoff,-16.1,-551.9,-12.6,0,0,6926,12748,52537,FAIL on slack (117 setup endpoints; one scan input hold) and 13 clock pins at 85.8 ps slew; IR 0.12%; skew 48 ps
2026-12-23-route-1,4aaf7fd,oit_resolver,global route,-144.1,-1318.3,,0,,,,,worst paths start at scan_en timed against the ring clock (flow only; held at sign-off); detailed routing still running at landing
2026-12-23-route-2,d0a9c87,oit_resolver,signoff (partial),-53.7,-310.8,-16.9,0,,1384,92153,,"partial sign-off: setup, hold, clock slew 352 ps, port skew 114 ps, IR 6.95% VDD and 12.4% VSS fail; see first-pass.rst"
2026-12-23-place-3,4aaf7fd,oit_resolver,placement,0.0,0.0,,,,,92153,,placed on the routed partitions' views (6_final variant) and in CI on the placed views (3_place variant): WNS 0 after the place repair in both; the -402 ps of 2026-12-22-place-2 came with the flow's own abstracts
2026-12-23-signoff-1,687eb0e,oit_resolver,signoff (full),-53.7,-310.8,-16.9,0,1,1384,92153,,first full sign-off run: drc lvs equiv crossings coverage mutants pass; gatesim failed on checks armed by a random-start reset pulse (fixed in abfd7ae); one router marker on M5; levels failed on RTL edited during the run; see reports/oit_resolver-signoff-full1.txt
2026-12-23-signoff-2,abfd7ae,oit_bank,signoff,50.0,0.0,0.3,0,0,1666,10527,8521,SIGNOFF PASS again after the simulation-only RTL change (netlist identical apart from source-line attributes; stamps rewritten by hand)
2026-12-23-flat-1,b991da8,all,flat timing,-22.8,,-56.3,,,,,95530,first flat run on the first-pass netlists: fails with 1003 endpoints below zero; see flat-timing.rst
2026-12-23-route-2,2bcbc60,oit_sort,route (flow),1.5,,-1.7,0,,,,,route ECO repaired setup from -12.1 to +1.5 ps in the flow's extraction (227 cells resized); hold -1.7 ps; not signed off
2026-12-23-route-3,3375263,oit_resolver,route (stopped),,,,0,39,,,,second pass: region clock trees and the new grid; detailed routing left 39 markers (29 M6 shorts at partition edges) and the route ECO stopped with ORD-2018 reading its parasitics
2026-12-23-signoff-3,5612dd3,oit_bank,signoff,50.0,0.0,0.3,0,0,1666,10527,8521,SIGNOFF PASS on the bank rerouted with the current route ECO (flow extraction: hold -0.1 ps after repair; sign-off +0.28 ps)
2026-12-23-signoff-4,5612dd3,oit_sort,signoff,0.3,0.0,-1.6,0,0,6867,12748,,sorter rebuilt with the route ECO's setup repair: setup met (+0.3 ps); hold -1.6 ps at SS on scan_in[3]; clock slew 83.4 ps on the pixel counter's 13 gated clock pins; everything else passes
2026-12-23-grt-6,scratch,oit_resolver,global route (scratch),-52.5,-105.4,,0,,,,,"lane registers placed and no critical VT swap, on the old RTL: quad_ready -87 ps and pix_valid -38 ps left (scratch variant t3; see third-pass.rst)"
2026-12-23-grt-7,b5ba102,oit_resolver,global route,-1.1,-1.1,0.3,0,,,,7218,"lanes, reset copies, no critical VT swap, strap ends cut back: one endpoint (scan_out[1]) short"
2026-12-23-route-5,b5ba102,oit_resolver,route (flow),-169.1,-463.0,15.3,0,0,,,,detailed route left no marker; the route ECO's slew repair used an HB1xp67 as a long-wire buffer (fixed in e451fd0)
2026-12-23-route-6,scratch,oit_resolver,route (scratch),-28.4,,16.4,0,,,,,route ECO with its slew repair's 37 delay cells made BUFx4f (scratch variant eco2 from the third pass's global route): setup -169.1 to -28.4 ps and 114 to 62 slew misses in the flow's extraction; not signed off
2026-12-23-signoff-5,b5ba102,oit_resolver,signoff (full),-169.1,-389.3,16.0,0,0,1367,92153,,third-pass top: drc lvs equiv crossings grid ir hold clock-slew power coverage bench gatesim mutants pass; setup slew and capacitance fail behind the route ECO's delay-cell wire buffers; port skew 69 ps; scan outputs -24 ps; levels failed (bank report older than the reset-copy RTL; sorter not signed off); see reports/oit_resolver-signoff.txt
2026-12-23-flat-2,b5ba102,all,flat timing,-273.5,,-3.1,,,,,,"third-pass netlists: 53 endpoints below zero; crossing setup -273.5 ps (delay-cell wire buffer), top ports -39.5 ps, sorter -2.3 ps, bank 3 hold -3.1 ps at FF; see flat-timing.rst"
2026-12-23-signoff-6,b5ba102,oit_bank,signoff,50.0,0.0,0.3,0,0,1666,10527,8521,"SIGNOFF PASS on the committed RTL (reset-copy keep fix), run with --out build/signoff/oit_bank_rerun"
2026-12-24-signoff-1,067e66e,oit_bank,signoff,50.0,0.0,0.3,0,0,1666,10527,,bank rebuilt to GDS from the committed files (the build folder was gone); SIGNOFF PASS with figures equal to the third pass's; written into the default sign-off folder; see fourth-pass.rst
2026-12-24-cts-1,scratch,oit_resolver,cts (scratch),-67.5,,-97.2,,,,,,top on the bank's routed views and the sorter's clock-tree views (scratch variant 4_cts); port skew balancing then left no register early and 2 of 596 late past 30 ps; timing before the repair after the tree; see fourth-pass.rst
2026-12-24-grt-1,772ab49,oit_resolver,global route (scratch),0.3,0.0,0.1,0,,,,,same scratch variant after global routing: setup +0.31 ps; 8 slew misses
2026-12-24-route-1,772ab49,oit_resolver,route (scratch),63.2,,-25.1,0,,,,,"same scratch variant after detailed routing, before the route ECO: setup +63.2 ps, hold -25.1 ps, 24 slew misses in the flow's extraction; stopped during the ECO's second routing to free the cores for the sorter"
2026-12-24-route-2,772ab49,oit_sort,route (flow),-9.7,-13.3,2.4,0,0,,,,"sorter rebuilt from the tree: far clock sinks buffered (7) and the route ECO's hold aimed 5 ps past zero; the flow's extraction read -9.7 ps setup after the ECO, against -10.0 before it"
2026-12-24-signoff-2,772ab49,oit_sort,signoff,-7.2,-8.3,1.4,0,0,6914,12749,,clock slew and hold now pass; setup -7.2 ps on 2 return inputs behind the hold repair's HB4xp67 cells; all else passes; see reports/oit_sort-signoff.txt and fourth-pass.rst
2026-12-24-grt-2,772ab49,oit_resolver,global route (flow),1.9,0.0,,0,,,,,"top on the fourth-pass partitions' routed views: setup +1.87 ps and 2 slew misses after global routing; port skew balancing after the tree: 242 of 596 port registers early and 50 late past 30 ps before, none early and 45 late after (23 buffers, 43 moved up)"
2026-12-24-route-3,772ab49,oit_resolver,route (flow),28.7,,14.5,0,0,,,,"detailed route to 0 markers: setup +39.1 ps, hold -8.1 ps and 10 slew misses in the flow's extraction; after the route ECO (3 slew-repair delay cells made buffers, 4069 nets routed again) setup +28.7 ps, hold +14.5 ps, 6 slew misses"
2026-12-24-signoff-3,772ab49,oit_resolver,signoff (timing only),24.9,0.0,15.0,0,,,,,"--only timing --out build/signoff/oit_resolver_timing: setup +24.9 ps, hold +15.0 ps, port skew 45.3 ps, scan outputs and capacitance pass; slew 6 pins over at SS (worst 365.8 ps); see reports/oit_resolver-signoff-timing.txt"
2026-12-24-flat-1,772ab49,all,flat timing,-13.4,,-0.9,,,,,,fourth-pass netlists: 16 endpoints below zero (53 on the third pass); quad inputs into lanes 0 and 1 -13.4 ps at SS against the die-wide mean; sorter hold -0.9 ps and bank 3 hold -0.7 ps at FF; see flat-timing.rst
2026-12-24-signoff-4,772ab49,oit_resolver,signoff (full),24.9,0.0,15.0,0,0,1496,92153,,"fourth-pass top: SIGNOFF OPEN, 27 checks pass (drc, lvs, ir, slack, clocks, routing, bench, gatesim, mutants among them); open only the pending rows: slew (6 pins) and levels (sorter not signed off); see reports/oit_resolver-signoff.txt"
2026-12-24-flat-2,ae113e4,all,flat timing,24.9,,-0.9,,,,,,"fourth-pass netlists with the port reference of the top's own registers: 6 endpoints below zero (16 with the die-wide mean); quad inputs +24.88 ps at SS, as in the top's own run; left: sorter hold -0.9 ps and bank 3 hold -0.7 and -0.1 ps at FF on scan paths; see fifth-pass.rst"
2026-12-24-signoff-5,ae113e4,oit_bank,signoff (full),44.5,0.0,4.57,0,0,1770,10143,,"fifth-pass bank at its frozen outline (die 102.87 um square, 10,582 um2 against the 10,650 goal): SIGNOFF PASS, 28 checks including goals; route ECO hold ladder: 69 HB4xp67 and 1 HB2xp67, aim 8 ps, flow 4.6 ps after rerouting; see reports/oit_bank-signoff.txt"
2026-12-24-signoff-6,ae113e4,oit_sort,signoff (full),3.4,0.0,5.35,0,0,6969,12748,,"fifth-pass sorter rebuilt from the tree with the hold ladder: setup +3.42 ps (from -7.2), hold +5.35 ps; SIGNOFF FAIL only because the pending setup row had nothing left to excuse (row removed after the run); 26 checks pass; see reports/oit_sort-signoff.txt"
2026-12-24-ci-1,cc8956e,all,CI (make test),,,,,,,,,"clean clone, empty HOME, run at nice 19 beside the sorter route and the top: test: 5 passed, 0 failed in 57 minutes"
2026-12-24-route-7,ae113e4,oit_resolver,final (flow),39.5,,14.5,0,,,,,fifth-pass top to GDS on the fifth-pass views; the route ECO's slew rounds did not converge: 12 slew misses after round 1 and 18 after round 2 in the flow's extraction (49 slew-repair delay cells made buffers); not yet signed off
2026-12-24-signoff-7,ae113e4,oit_sort,signoff (full),3.4,0.0,5.35,0,0,6969,12748,,"whole run on the fifth-pass sorter: SIGNOFF PASS, 27 checks; the figures equal 2026-12-24-signoff-6 (same database); see sixth-pass.rst"
2026-12-24-closure-1,60ba0a3,oit_resolver,closure ECO,,,,,,,,,strip repeaters on the fifth-pass top: stopped by the kernel's out-of-memory killer in detailed routing (18 GB) while a second top-level routing ran beside it
2026-12-24-closure-2,60ba0a3,oit_resolver,closure ECO (flow),39.6,0.0,14.6,0,0,,,,"47 repeaters half-way along the routes of return nets that detour through the south strip, 233 fill and decap cells moved aside; 0 routing markers; the flow's report: 0 slew misses (worst 296 ps of 320), from 18 up to 452 ps; see sixth-pass.rst"
2026-12-24-eco1-signoff-1,60ba0a3,oit_bank,ECO 1 sign-off,44.3,0.0,4.22,0,0,1774,10143,,"A's bank with ECO 1, run without --record: every check passes but record; equivalence on the synthesized netlist of the patched tree; repeat burst 1,024 cycles"
2026-12-24-eco-b-1,60ba0a3,oit_bank,ECO stage (B),,,,,0,,,,"ECO 2's bank script on ECO 1's routed bank: 3 cells added, none moved, 0 routing markers"
2026-12-24-signoff-b-1,ef6bdb6,oit_bank,signoff (full),44.5,0.0,4.44,0,0,1775,10143,,"revision B's bank: SIGNOFF PASS, 29 checks including goals (repeat burst 1,024 cycles, DROP_COUNT 4,095 twice); 45 cells added and 5 removed against A"
2026-12-24-eco-b-2,ef6bdb6,oit_resolver,ECO stage (B),-26.5,,14.4,0,0,,,,"ECO 2's top script on the closure top with B's bank views: 98 cells added (14 scan flops), none moved, 0 routing markers; the flow's report: setup -26.5 ps from u_bank3's strobe to u_regs.drop_count[0], 2 slew misses on the strobe nets (worst 396 ps)"
2026-12-24-signoff-8,60ba0a3,oit_resolver,signoff (full),35.4,0.0,13.9,0,0,1432,90965,,"closure top: SIGNOFF FAIL on clocks only (28 checks pass, levels and goals included): port skew 144.8 ps on 3 of 590 port registers behind far clock buffers, clock pin slew 62.1 ps at TT on one pin; slew now passes; IR 1.80%; see sixth-pass.rst and reports/oit_resolver-signoff.txt"
2026-12-24-ci-2,ef6bdb6,all,CI (make test),,,,,,,,,"clean clone, empty HOME, nice 19 beside the top's sign-off and B's top ECO: test: 5 passed, 0 failed in 85 minutes"
2026-12-24-flat-3,ef6bdb6,all,flat timing,4.2,0.0,0.6,,,,,,"fifth-pass bank and sorter with the closure top, each from its sign-off run: PASS, 0 endpoints below zero; worst setup in the sorter +4.2 ps (SS), worst hold bank 3 +0.6 ps and the sorter +2.9 ps (FF, func), 5 to 12 ps under their own runs"
2026-12-24-signoff-b-2,ef6bdb6,oit_resolver,signoff (full),-26.5,-241.4,14.4,0,0,,,,"revision B's top: SIGNOFF FAIL on slack (u_bank3/sts_drop to u_regs.drop_count[0], 10 endpoints) and slew (2 pins on the strobe nets, 396 ps); clocks open under A's pending rows; frozen, equiv, bench, gatesim, lvs, drc and goals pass; see reports/oit_resolver-b-signoff.txt"
2026-12-24-closure-3,2c40837,oit_resolver,closure ECO (flow),,,,0,0,,,,"strip repeaters as before and the first version of flow/scripts/clock_eco.tcl (two moves, uncommitted; 70634ca holds the next): 4 clock buffers, 0 routing markers, 61 minutes at 8 threads; see seventh-pass.rst"
2026-12-24-signoff-9,2c40837,oit_resolver,signoff (timing only),35.4,0.0,-12.1,,,,,,--only timing on 2026-12-24-closure-3: clock slew passes; the moved port registers at 507 to 512 ps against a mean of 520; first_rgba[10] (head of chain 12) 76 ps over the port skew limit; hold -12.1 ps at FF on resample_second_n[2] to first_rgba[15]/SI and -4.1 ps on north_valid[3] to ctl_resolve[3]/SI
2026-12-24-closure-4,70634ca,oit_resolver,closure ECO (flow),35.4,0.0,13.9,0,0,,,,"strip repeaters (47) and flow/scripts/clock_eco.tcl: three clock moves (5 buffers) and 3 HB4xp67 on scan inputs, 0 routing markers, 54 minutes at 8 threads beside two other runs; see seventh-pass.rst"
2026-12-24-signoff-10,70634ca,oit_resolver,signoff (timing only),35.4,0.0,13.9,,,,,,"--only timing on 2026-12-24-closure-4: slack, electrical and every clock item pass; port skew 39.9 ps at SS (worst u_regs.lane_error, early), clock pin slew 45.5 ps at TT; clocks failed only because the port skew pending row had nothing left under it, so signoff/pending is now empty"
2026-12-24-signoff-11,70634ca,oit_resolver,signoff (full),35.4,0.0,13.9,0,0,1434,90965,,"seventh-pass top (closure stage with the clock ECO, 2026-12-24-closure-4), --record -j 7: SIGNOFF PASS, 29 checks including clocks, levels and goals, 68 minutes; port skew 39.9 ps, clock pin slew 45.5 ps at TT; see reports/oit_resolver-signoff.txt"
2026-12-24-eco2-bank-1,2c40837,oit_bank,ECO stage (ECO 2 on A),,,,,0,,,,"ECO 2's bank script on A's routed bank without ECO 1 (make eco2-oit_bank, eco2-bank-views): 3 cells added, none moved, 0 routing markers, views written; 72 minutes at 4 threads beside the closure; not signed off"
2026-12-24-eco1-signoff-2,70634ca,oit_bank,ECO 1 sign-off (--record),44.3,0.0,4.22,0,0,1774,10143,,"ERROR on size, equiv and gatesim: files.synth was missing, since the build folder held ECO 1's synthesis in an older layout; 26 checks passed; its figures were not kept in runs/signoff.csv; make eco1-synth-oit_bank then wrote the netlist"
2026-12-24-eco-b-3,70634ca,oit_resolver,ECO stage (B),,,,0,0,,,,"ECO 2's top script with five BUFx4f_L repeaters along the path round the partitions on bank 3's strobe (two each on bank 0's strobe and the tile start), on the seventh-pass closure top: 104 cells added, 0 routing markers, 60 minutes"
2026-12-24-signoff-b-3,70634ca,oit_resolver,signoff (stopped),-14.3,-94.9,,,,,,,"B's top on 2026-12-24-eco-b-3, stopped after its timing checks to free the cores: slack fails, setup -14.3 ps at SS from u_bank3/sts_drop to u_regs.drop_count[0] (10 endpoints, -26.5 ps before); electrical (slew), clocks, frozen, equiv, crossings and 11 other checks passed"
2026-12-24-flat-4,70634ca,all,flat timing,4.2,0.0,0.6,,,,,,"fifth-pass bank and sorter with the seventh-pass top, each from its sign-off run: PASS, 0 endpoints below zero; worst setup sorter +4.2 ps (SS), worst hold bank 3 +0.6 ps and the top-to-partition crossing +3.9 ps (FF)"
2026-12-24-eco1-signoff-3,1e2505b,oit_bank,ECO 1 sign-off (--record),44.3,0.0,4.22,0,0,1774,10143,,"A's bank with ECO 1 alone, after make eco1-synth-oit_bank: SIGNOFF PASS, 29 checks, figures written to runs/signoff.csv as oit_bank-eco1; repeat burst 1,024 cycles; 34 minutes at -j 4"
2026-12-24-eco-b-4,9c13cdb,oit_resolver,ECO stage (B),,,,0,0,,,,"ECO 2's top script with the first repeater by the driver's pin and SLVT repeaters (BUFx4f_ASAP7_75t_SL), on the seventh-pass closure top: 104 cells added (14 scan flops, 9 repeaters), none moved, 0 routing markers, 62 minutes"
2026-12-24-signoff-b-4,9c13cdb,oit_resolver,signoff (timing only),16.6,0.0,13.9,,,,,,"--only timing on 2026-12-24-eco-b-4: slack, electrical, clocks, corners, sdc pass; worst setup +16.6 ps at SS from u_bank3/sts_drop to u_regs.drop_count[7] (-14.3 ps before): the bank's pin now drives 1.9 fF (356 ps from its clock pin, 378 before) and the chain takes 179 ps (217 before)"
2026-12-24-b-checks-1,5718635,all,own checks (B),,,,,,,,,"on 2026-12-24-eco-b-4: make b-scan-shift PASS (top 14 chains, chain 12 at 1,768 flops, and B's bank chains); make eco-count PASS: B bank 45 added and 5 removed, B top 104 added, ECO 2 on A's bank 3 added, each of 300"
2026-12-24-signoff-b-5,9c13cdb,oit_resolver,signoff (full),16.6,0.0,13.9,0,0,1447,90965,,"revision B's top (2026-12-24-eco-b-4), --record -j 14: SIGNOFF PASS, 30 checks including frozen, equiv, clocks, levels and goals (DROP_COUNT 4,095 in both tests, repeat burst 1,024 cycles), 43 minutes; see reports/oit_resolver-b-signoff.txt"
2026-12-25-eco2-top-1,966f790,oit_resolver,ECO stage (ECO 2 on A),,,,0,0,,,,"make eco2-oit_resolver ECO_THREADS=8 on A's closure top with ECO 2's bank views of A (no ECO 1): 104 cells added (14 flops, 9 repeaters, 1 tap buffer), none moved, 138 nets routed, 0 routing markers, 66 minutes at nice 10 beside the clean run; see eighth-pass.rst"
2026-12-25-eco2-timing-1,966f790,oit_resolver,signoff (timing only),16.4,0.0,13.9,,,,,,"--only timing -j 4 on 2026-12-25-eco2-top-1: slack, electrical, clocks, corners, constrained, exceptions, sdc pass; setup +16.4 ps at SS on u_bank3/sts_drop to u_regs.drop_count[7]; port skew 38.2 ps at SS; whole run not made"
2026-12-25-handoff-1,966f790,all,hand-off views (make handoff),,,,,,,,,"every level of both revisions from the working build's signed-off databases: GDS, LEF, netlists, Liberty at SS/TT/FF one session each, SPEF per corner, SDC by mode; all six pass the record check (sign-off PASS on the same database, GDS and SDC)"
2026-12-25-eco2-bank-signoff-1,966f790,oit_bank,ECO 2 sign-off (bank alone),44.3,0.0,4.26,0,0,1771,10143,,"signoff/eco2/oit_bank.toml -j 4 on ECO 2's bank stage of A (2026-12-24-eco2-bank-1): SIGNOFF FAIL, 28 passed; frozen fails on layers M6 and V5 (23 VIA56 changes on clock nets of the gather, moved by the router when it routed the new flop's clock leaf and scan enable nets whole); record has no row for oit_bank-eco2; see eighth-pass.rst"
2026-12-25-eco2-probe-1,scratch,oit_bank,ECO stage (scratch),,,,,0,,,,"ECO 2's bank script with the clock leaf and scan enable nets left wired, outside the repository at nice 19: 0 routing markers; --only frozen gives the same 23 M6/V5 via changes on the gather's clock nets as 2026-12-25-eco2-bank-signoff-1"
2026-12-25-eco2-probe-2,scratch,oit_bank,ECO stage (scratch),,,,,0,,,,"the ECO stage with no edit on A's routed bank: detailed route from 273 violations to 0 markers; --only frozen gives the same 23 M6/V5 via changes, so the stage's own route moves them, not ECO 2's edits"
2026-12-25-release-1,b73c06b,all,clean make signoff (stopped by the session's end),,,,,,,,,"clone of b73c06b, build folder empty, make signoff SIGNOFF_JOBS=4 from 03:52 UTC: bank flow 2 h 10 min, equal to the signed-off bank (netlist, DEF, SDC), sign-off PASS (lock not applicable: no ../shared beside the clone, linked since); sorter flow about 4 h 25 min, same netlist, different wires; B bank sign-off PASS; B bank views FAIL (sorter views folder missing, fixed in 955c9f6); ECO 2 bank's own run FAIL (frozen layers); top reached detailed routing; resumes next session"
2026-12-25-eco2-bank-hold-1,82bd32f,oit_bank,ECO stage (ECO 2 on A),,,,0,0,,,,"make eco2-oit_bank with ECO_HOLD_WIRES = 1 (eco/hold_route.py): 3 cells added, none moved; 9687 nets held as special wires in a scratch session from the DEF, the 7 nets whose pins changed (clock leaf clknet_leaf_8_core_clk_regs, scan enable net1529, chain u_append/_018_, drop event u_append/_191_, sts_drop_qn, sts_drop_true, sts_drop) routed with 0 markers and copied into the edited database, each copy's shapes equal to the route's; 10 minutes at 4 threads; see ninth-pass.rst"
2026-12-25-eco2-bank-signoff-2,82bd32f,oit_bank,ECO 2 sign-off (bank alone),44.42,0.0,4.57,0,0,1771,10143,,"signoff/eco2/oit_bank.toml -j 4 --record on 2026-12-25-eco2-bank-hold-1: SIGNOFF PASS, 29 checks; frozen 8 of 8 including layers M6 and V5 (failed in 2026-12-25-eco2-bank-signoff-1); DROP_COUNT 4,095 in both tests; 16 figures recorded in runs/signoff.csv; 41 minutes"
2026-12-25-release-2,4c78048,all,clean make signoff resumed (stopped),,,,,,,,,"the clone of 2026-12-25-release-1 pulled to 4c78048, make signoff SIGNOFF_JOBS=4 from 10:20 UTC; make ran the bank's and sorter's sign-off runs and ECO 1's and ECO 2's bank stages first and left the top's flow waiting, so it was stopped at 10:28 (sign-off runs repeat in the final invocation); then make top-final alone (detailed route 10:51 to 13:59, GDS 14:09) and, at 82bd32f, ECO 1's bank, B's bank, B's bank views and ECO 2's bank (held-wire route), all 0 routing markers; make top-closure then stopped at once: FLW-0951 no instance for clkbuf_far_63672/A (the clock ECO names the working top's tree buffers); see ninth-pass.rst"
2026-12-25-clean-top-timing-1,4c78048,oit_resolver,signoff (timing only),51.99,0.0,14.41,,,,,,"--only timing -D final=6_final -j 6 on the clean run's routed top before any closure: slack passes; electrical fails (slew at SS 21 pins over, worst _2850_/A 408.4 ps against 320); clocks fail (port skew 102.2 ps at SS against 50, 45 of 590 port registers over, 42 of them the pixel output registers pix_rgba and pix_index behind the output stage's second clock gate; clock pin slew 125.2 ps at TT on u_tile_seq.ctl_resolve[2], 3 pins over)"
2026-12-25-eco2-top-2,82bd32f,oit_resolver,ECO stage (ECO 2 on A),,,,0,0,,,,"make eco2-oit_resolver ECO_THREADS=8 at nice 10 on A's closure top with the views of 2026-12-25-eco2-bank-hold-1: 104 cells added (14 flops, 9 repeaters, 1 tap buffer), none moved, 138 nets routed, 0 routing markers, 69 minutes"
2026-12-25-eco2-top-signoff-1,82bd32f,oit_resolver,ECO 2 sign-off (top on A),15.98,0.0,13.9,0,0,1447,90965,,"signoff/eco2/oit_resolver.toml -j 8 --record at nice 10 on 2026-12-25-eco2-top-2: SIGNOFF PASS, 30 checks including frozen, equiv, clocks, levels and goals (DROP_COUNT 4,095 in both tests); 71 minutes; the configuration had no name, so its record went over A's top's rows in runs/signoff.csv, which were restored (a6a79d7 names it oit_resolver-eco2)"
2026-12-25-closure-hold-1,82bd32f,oit_resolver,closure stage (scratch),,,,,,,,,"outside the repository at nice 5: the closure's strip repeaters alone on the clean run's routed top with ECO_HOLD_WIRES = 1: 46 repeaters, 10434 nets held, 92 routed; detailed route 1344 violations after the 0th iteration and 921 halfway through the 1st (about 15 minutes an iteration), stopped as not converging; the violations were not read (the router writes its report at the end)"
2026-12-25-eco2-top-signoff-2,a6a79d7,oit_resolver,ECO 2 sign-off (top on A),15.98,0.0,13.9,0,0,1447,90965,,"signoff/eco2/oit_resolver.toml (now named oit_resolver-eco2) -j 8 --record at nice 10 on 2026-12-25-eco2-top-2: SIGNOFF PASS oit_resolver-eco2, 30 checks; its 17 figures recorded under its own name in runs/signoff.csv; about 55 minutes"
2026-12-25-clean-sort-signoff-1,4c78048,oit_sort,signoff (full),1.98,0.0,5.30,0,0,6969,12748,,"signoff/oit_sort.toml -j 5 in the clean run's clone on its sorter (flow of 2026-12-25-release-1, wires different from the working build's): SIGNOFF PASS, 28 checks, record included (within 2% of the working sorter's figures); setup +1.98 ps (working sorter +3.42 ps), hold +5.30 ps; about 50 minutes"
2026-12-25-eco2-bank-hold-fault-1,816341d,oit_bank,ECO stage (scratch fault),,,,,0,,,,"outside the repository: ECO 2's bank stage with ECO_HOLD_WIRES = 1 and ECO_HOLD_FAULT = 1 (every copied point moved by one database unit): 0 routing markers, then FLW-0986 'sts_drop: the copied wire has 6 shapes against 7 routed, or they differ' and the stage failed, as it must"
2026-12-25-clock-trial-1,5b91c1d,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository, an uncommitted first version of the database-driven flow/scripts/clock_eco.tcl on the clean top's 6_final with its extraction: climbed to clkbuf_region_east (701 registers), offered ring clock buffers as taps, and crashed the timer (Signal 11 in sta::Properties::getProperty(PathEnd*), paths freed by the next find_timing_paths); each fixed before trial 2"
2026-12-25-clock-trial-2,5b91c1d,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository, uncommitted version: DPL-0036, six middle chain stages placed on partitions on the straight line from their taps; stages on a partition now go 3 um out from its nearest side"
2026-12-25-clock-trial-3,5b91c1d,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository, uncommitted version with 28 ps a stage and 0.5 ps/um: the moves overshot in the estimate (second gate -100 ps for -34 predicted, first gate -172 for -90) and scan hold fell to -51.7 ps at FF on ctl_resolve[3]/SI; the hold step now reads the timer before and after the moves"
2026-12-25-clock-trial-4,5b91c1d,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository, uncommitted version with 27 ps a stage and 0.1 ps/um: 3-stage chains estimated -77 ps for -61 predicted; fitted to 21 ps a stage"
2026-12-25-clock-trial-5,e77ec3e,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository: 9 moves, predictions within 7 ps of the estimate; late port registers within 10 ps of the mean at SS; first_rgba[2] joined straight to its gate's output 24 um away read 79.2 ps of clock slew at SS"
2026-12-25-clock-trial-6,7efe4ed,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository: 9 moves, 18 clock buffers and 3 scan hold cells; in the estimate the 45 late port registers at -1.1 to +40.4 ps from the mean at SS (were +55.9 to +102.2), farthest port register -42.6 ps at SS (not moved) and -33.7 ps at FF, no register clock pin over 60 ps at SS (was 127.7)"
2026-12-25-release-3,7efe4ed,all,clean make signoff (stopped),56.96,0.0,-3.05,0,0,1455.4,90965,,"clone of 2026-12-25-release-1 (build folder empty then) pulled to 7efe4ed, make signoff SIGNOFF_JOBS=4 from 17:15 UTC, stages with unchanged inputs kept by their stamps: bank SIGNOFF PASS (setup +44.54 ps, hold +4.57 ps), sorter SIGNOFF PASS (+1.98 ps, +5.30 ps), ECO 1, ECO 2 and B bank stages 0 markers, four-state, scan-shift, targets-final and clock-report pass; top closure: 46 strip repeaters, 9 clock moves (18 buffers) and 3 scan hold cells, route 0 markers; top sign-off SIGNOFF FAIL, 28 passed: clocks and electrical pass, slack fails on hold at FF (-3.05 ps, 3 of 4933 endpoints: g_near[3].entry[39]/D and [35]/D, overflow_clear[2]/SI), record fails (setup +56.96 ps against +35.36 recorded); stopped at 19:20 after the top's verdict, with B's bank stage let run to its end"
2026-12-25-clock-trial-7,54de712,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository, on the clean top's 6_final with the hold step by start and end and the margin grown by half each pair's predicted skew change: 7 moves as in 2026-12-25-release-4, and delay cells on pix_index[7]/D (the miss of release-4), second_valid/SI, overflow_clear[3]/SI, ctl_resolve[3]/SI and sort_data[1]/SI (two); 40 output ports of the pixel stage flagged (FLW-0963), where the ECO puts no cell; not routed"
2026-12-25-release-4,a3f9537,oit_resolver,closure stage and sign-off (clean clone),52.02,0.0,-3.16,0,0,1455.7,90965,,"in the clean clone at a3f9537: make top-closure (the first try crashed in the timer, ORD-2018 in the arrival search at 8 threads; the same stage then ran through): 46 strip repeaters, 7 clock moves (19 buffers, among them the first gate's whole branch from 147 um with 4 stages) and 4 HB4xp67 on three scan inputs, route 0 markers; scan-shift, targets-final and clock-report pass; signoff run -j 8 --record: SIGNOFF FAIL, 28 passed, only slack failed: hold -3.16 ps at FF on 1 of 4933 endpoints (first_index[7] to pix_index[7]/D, both registers moved); port skew 42.2 ps (limit 50), clock pin slew 45.6 ps at TT, IR 1.89%; its record rows were not committed; about 55 minutes"
2026-12-25-release-5,672c197,all,clean make signoff (stopped),,,,,,,,,"clone pulled to 672c197, make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record from 21:49 UTC: ECO 2's bank stage and the eco-count fault check passed; the top's closure stopped at 22:00 in the clock ECO's first timing update (ORD-2018, 'Pin is not ITerm or BTerm or modITerm', in ArrivalVisitor::enqueueRefPinInputDelays at 8 threads), right after the 46 strip repeaters; the rest was stopped at 22:13 for the clock ECO change of 9b4466c and the crash's fix of f3fcffa"
2026-12-25-clock-trial-8,9b4466c,oit_resolver,closure clock ECO (scratch),,,,,,,,,"outside the repository, on the clean top's 6_final, with each move's own shift at FF and the whole predicted skew change as margin: the same 7 moves as release-4; the first gate's branch predicted -87.1 ps at FF (-72 ps by the ratio of means; release-4's sign-off read -109 ps less its 9 ps offset), the second gate's -28.8 ps (read -15 ps); 23 HB4xp67 on 21 ends (16 of them first_* to pix_* D pins, which release-4 left at -3.2 to +7.3 ps and the ratio model did not flag), setup after them at least 618.8 ps at SS; not routed"
2026-12-25-clock-trial-9,f3fcffa,oit_resolver,closure clock ECO (scratch),,,,,,,,,"as clock-trial-8 with the routed top's loaded constraints kept (the SDC no longer sourced again): no error; the same 7 moves and 21 ends; the worst setup across the moves, scan_in[12] to first_rgba[2]/SI, reads 44.4 ps at SS after them (33.9 ps with the SDC sourced again, whose reference register differed); not routed"
2026-12-25-release-6,f3fcffa,all,clean make signoff,52.02,0.0,13.42,0,0,1457.65,90965,,"clone pulled to f3fcffa, make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record from 22:14 UTC, wall time 2 h 22 min, stages with unchanged inputs kept by their content stamps (every flow stage of A through the top's final stage): top closure 46 strip repeaters, 7 clock moves with 19 buffers and 23 HB4xp67 on 21 ends, route 0 markers in 54 minutes; SIGNOFF PASS at every level of A with figures recorded: bank (setup +44.54 ps, hold +4.57 ps), sorter (+1.98 ps, +5.30 ps), top (29 checks; setup +52.02 ps, hold +13.42 ps, port skew 42.2 ps at SS, clock pin slew 45.6 ps at TT, IR 1.89%); scan-shift, four-state, flat-timing (no endpoint below zero; least hold +2.7 ps on the quad inputs, sorter setup +7.8 ps), targets-final, clock-report, ir-sum (at most 2.56%) and handoff-a pass; ECO 1, ECO 2 and B bank stages, B's bank views and netlists, B's bank sign-off and eco-count-fault pass; B's top stage stopped on FLW-0999 (a hold cell of the clean top between the request synchronizer and the acknowledge toggle), so B's top sign-off, b-scan-shift, b-flat-timing, eco-count and handoff-b failed (B's top sign-off run was stopped once it had started on the missing database)"
2026-12-26-release-6b,792e67d,all (B),B's top stage and the steps after it (clean clone),34.01,0.0,8.71,0,0,1471.5,90965,,"same clone as 2026-12-25-release-6, pulled to 792e67d: make b-oit_resolver ECO_THREADS=8 from 00:13 UTC (ECO 2's top script on the clean closure with B's bank views: 104 cells added, 14 of them scan flops on chain 12 and 9 repeaters, route 0 markers, 46 minutes), then make -k -j4 of the steps so-b-signoff-oit_resolver, so-b-scan-shift, so-b-flat-timing, so-eco-count and so-handoff-b with SIGNOFF_RECORD=--record and the steps they need marked as built (-o) from release-6: B's top SIGNOFF PASS (30 checks, frozen included; setup +34.01 ps on bank 3's sts_drop, hold +8.71 ps, port skew 41.5 ps at SS, clock pin slew 45.6 ps at TT, IR 1.86%), b-scan-shift, eco-count (bank 45 added and 5 removed, top 104 added, of 300), b-flat-timing (no endpoint below zero; least hold +2.3 ps on the drop count's scan path, sorter setup +7.8 ps) and handoff-b pass; done at 02:12"
2026-12-26-release-6-eco,7456cae,"oit_bank (ECO 1, ECO 2)",each ECO's own sign-off on A's bank (clean clone),44.28,0.0,4.22,0,0,1774.2,10143,,"same clone at 7456cae: make -k -j4 so-eco1-synth so-eco2-synth so-eco1-signoff so-eco2-signoff with SIGNOFF_RECORD=--record and the ECO bank stages of release-6 marked as built (-o): oit_bank-eco1 SIGNOFF PASS (29 checks; setup +44.28 ps, hold +4.22 ps), oit_bank-eco2 SIGNOFF PASS (29 checks; setup +44.42 ps, hold +4.57 ps); their recorded figures equal the committed ones; 02:14 to 02:47 UTC"
2026-12-26-release-7,e69e723,all (A and B),clean make signoff (release 1.0),52.02,0.0,13.42,0,0,1457.7,90965,,"clone of 2026-12-25-release-1 (build folder empty then) pulled to e69e723, make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record from 03:29 UTC, wall time 3 h 22 min, every one of its 23 steps PASS; flow stages of A through the top's closure kept by their content stamps (inputs unchanged since 2026-12-25-release-6), partition views written again, ECO 1's, ECO 2's and B's bank stages and B's top stage run again (42, 3, 45 and 104 cells added, 0 routing markers each); SIGNOFF PASS at oit_bank (28 checks; setup +44.54 ps, hold +4.57 ps), oit_sort (27; +1.98, +5.30), oit_resolver (29; +52.02, +13.42, port skew 42.2 ps at SS, clock pin slew 45.6 ps at TT, IR 1.89%), B's bank (29; +44.49, +4.44) and B's top (30, frozen included; +34.01, +8.71, port skew 41.5 ps, IR 1.86%); scan-shift, four-state, flat-timing (0 endpoints below zero, least hold +2.7 ps), targets-final, clock-report, ir-sum (at most 2.56%), handoff-a, b-scan-shift, b-flat-timing (least hold +2.3 ps), eco-count, eco-count-fault and handoff-b pass; runs/signoff.csv as written by the run equals the committed one; done at 06:52"
2026-12-26-release-7-eco,22a9214,"oit_bank (ECO 1, ECO 2), oit_resolver (ECO 2)",make signoff-eco (clean clone),33.34,0.0,8.71,0,0,1471.5,90965,,"same clone as 2026-12-26-release-7, pulled to 22a9214 (signoff-eco gains ECO 2 alone on A's top), make signoff-eco SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record from 06:54 UTC, wall time 1 h 33 min, all 10 steps PASS: ECO 1's and ECO 2's bank stages kept by their stamps, ECO 2's bank views and netlists of bank and top from the patched tree, ECO 2's top stage on A's closure with ECO 2's bank views (104 cells added, 14 of them flops, 0 routing markers), the sorter's sign-off again (SIGNOFF PASS, +1.98 ps, +5.30 ps); oit_bank-eco1 SIGNOFF PASS (29 checks; +44.28 ps, +4.22 ps), oit_bank-eco2 SIGNOFF PASS (29; +44.42 ps, +4.57 ps), oit_resolver-eco2 SIGNOFF PASS (30 checks, frozen included; setup +33.34 ps, hold +8.71 ps, port skew 41.5 ps at SS, clock pin slew 45.6 ps at TT, IR 1.86%); oit_resolver-eco2's recorded figures replace those of the working build (2026-12-25-eco2-top-signoff-2: setup +15.98 ps, hold +13.90 ps, on the closure before release-6); the banks' and sorter's recorded figures unchanged; done at 08:28"
2026-12-26-ring-function-1,3ce0e39,oit_resolver,function checks (ring node change),,,,,,,,,"signoff run signoff/oit_resolver.toml --only lock,design,bench,coverage,mutants -j 4 on the working tree of 3ce0e39 (ring node with answer_error also while pending or response_waiting, ring run with 16 new ID cases): lock, design, bench (15 of 15), coverage and mutants PASS; SIGNOFF PARTIAL as --only leaves the rest out. Before the change, scripts/run_bench.sh +test=ring with the new cases failed at W = 16 and W = 8 (all 16 new cases, 'got 20004f495401, expected the error response 600000000000' and the like); after it, PASS at both widths. Width 8 by hand as in width-8-bench.rst, no make target"
2026-12-26-release-8,3ce0e39,all (A and B),clean make signoff (stopped at the top's closure),,,,,,,,,"new machine, build folder empty: clean clone at 3ce0e39 (ring node change), make -j2 bank-final sort-final from 14:22 UTC (bank to GDS 65 min, sorter about 2 h), then ECO 1's, ECO 2's and B's bank stages (0 markers each), then make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record from 16:25 UTC, wall time 1 h 59 min: SIGNOFF PASS at oit_bank (setup +44.10 ps, hold +4.39 ps), oit_sort (+3.42, +5.35) and B's bank (+43.82, +4.28); four-state, eco-count-fault, b-bank-views and b-synth PASS; the new top routed (detailed route 1 h 22 min; the flow's own last view setup -6.0 ps, hold +2.2 ps, 17 slew misses), then its closure stage stopped in detailed routing on DRT-1231 (u_bridge_core.u_request_sync.stage[0][0]/SI, no access point); 12 steps NOT RUN (A's top sign-off and its checks, B's top stage and all after it); runs/signoff.csv not committed from it; see twelfth-pass.rst"
2026-12-26-closure-2,c47a166,oit_resolver,closure stage again (clean clone),,,,,253,,,,"make top-closure in the same clone at c47a166 (the ECO stage frees the net of a pin without access point and routes again): 57 strip repeaters, 2 clock moves with 5 clock buffers and delay cells; DRT-1231 on the same pin, net4182's wires destroyed, route again from 1800 violations; stalled at 253 markers through 64 optimization iterations (247 metal spacing on M1 and M2 between clock root nets, 97 on clknet_0_u_pixel_out.second_clk, and the VDD and VSS rails; 6 shorts on M2 to M4), FLW-0971; cause not found; runs/reports/twelfth-pass-closure.txt"
2026-12-26-closure-probe-1,c47a166,oit_resolver,"closure edits, whole-top detailed route cut at 2 iterations (scratch)",,,,,,,,,"the closure's edits (57 strip repeaters, 2 clock moves) written before routing from the clean clone's routed top of 3ce0e39, then detailed_route with the flow's settings and -droute_end_iter 2 at 6 threads: iteration 0 left 1547 markers; iteration 1 stopped on DRT-1231 at u_request_sync.stage[0][0]/SI at 60% with 253 markers; the cells within 2 um of that pin stand as in the routed start; see thirteenth-pass.rst"
2026-12-26-closure-3,c47a166,oit_resolver,closure with the held route (no freeing),,,,,4,,,,"ECO_HOLD_WIRES=1 make closure-oit_resolver-run in the clean clone from 20:13 UTC: 123 nets routed in the scratch session, the rest held; markers 1716, 201, 68, then 4 through the 13th iteration; stopped by hand, so its report was not written; the router ran on one thread (the thread count did not reach it); wires of 113 held nets lay over the 62 new cells on M1 and M2"
2026-12-26-closure-hold-1,c202e66,oit_resolver,held route on closure-3's edits (scratch h2),,,,,0,,,,"eco/hold_route.py with ECO_FREE_OVER_NEW=1 at 8 threads on closure-3's unrouted edits: 63 new cells, 102 nets with wires over them freed, 225 nets routed, markers 1779, 262, 64, 0 in four iterations, wires copied into the edited database; about 6 minutes"
2026-12-26-closure-dry-1,5eaf36f,oit_resolver,closure edits only (scratch r2),,,,,,,,,"the closure's scripts up to global_route -end_incremental, no route: the clock ECO with early port registers makes 9 moves (7 early registers, each predicted within 2 ps of the mean); port registers then at most 42.4 ps from the mean at SS, 51.8 ps before the change; 10 ends get HB4xp67 cells"
2026-12-26-release-9,5eaf36f,all (A and B),clean make signoff (stopped at the top's sign-off),,,-8.45,,46,,,,"same clean clone, make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record from 21:29 UTC with the flow stages kept by their stamps: SIGNOFF PASS at oit_bank (setup +44.10 ps, hold +4.39 ps) and oit_sort (+3.42, +5.35); the closure (held route) routed 280 nets to 0 markers in six iterations (57 strip repeaters, 9 clock moves with 23 clock buffers and delay cells, 127 nets freed over 82 new cells); the top's sign-off: 23 checks PASS (clocks, lvs and ir among them), FAIL crossings (chain 12 ends on u_request_sync.stage[0][1]), FAIL slack (hold at FF -8.45 ps, 22 quad input ends), FAIL routing (46 markers between held and new wires); stopped at 22:47 UTC while its drc ran; runs/reports/thirteenth-pass-signoff.txt"
2026-12-26-route-check-1,5eaf36f,oit_resolver,router's checker on the whole top (scratch),,,,,127,,,,"drt::check_drc at 8 threads on release-9's closed top: 127 markers (60 LEF58 end-of-line keep-out, 42 corner spacing, 12 end-of-line spacing, 10 metal spacing, 3 min width) in 204 s, about 20 GB; on the routed start of the flow (6_final) 81 markers in 285 s"
2026-12-26-closure-dry-2,94db189,oit_resolver,closure edits only (scratch r3),,,,,,,,,"chain_end.tcl, strip repeaters and clock ECO up to global_route -end_incremental: chain 12 ends on read_data[4] instead of u_request_sync.stage[0][1]; read_data[4] moves +44 ps as an early port register; 57 input ends under 25 ps of hold at FF; 66 ends get HB4xp67 cells, input ends' setup 259 to 272 ps at SS before the cell"
2026-12-26-release-10,94db189,all (A and B),clean make signoff (stopped at the top's closure),,,,,78,,,,"same clean clone from 22:47 UTC: SIGNOFF PASS at oit_bank (+44.10, +4.39 ps) and oit_sort (+3.42, +5.35 ps), ECO 1's and ECO 2's bank stages PASS; the closure made its edits (chain 12 end moved, 57 strip repeaters, 57 input ends, 9 clock moves with 78 clock buffers and delay cells, 138 new cells freeing 225 nets) and ran four held-route rounds, each 0 markers in its scratch session; the router's check then read 168, 157, 131 and 151 markers, of them 92, 84, 58 and 78 with a net that the route made; FLW-1002 after round 4; stopped at 23:49 UTC"
2026-12-26-closure-probe-2,94db189,oit_resolver,whole-top route without fill and decap cells (scratch),,,,,,,,,"closure-dry-2's edits with all 105105 fill and decap cells removed, detailed_route at 6 threads: iteration 0 1801 markers (1547 with the cells, probe-1), iteration 1 at 40% 1379 (253 at 60% with the cells); stopped"
2026-12-26-ci-1,5eaf36f,all,CI on a clean clone,,,,,,,,,".ci/run with an empty HOME on a clean clone of 5eaf36f at nice 19 beside release-9, about 47 minutes: test: 5 passed, 0 failed; the target check passed on the three placed levels and failed on the bad bank (5 failures) and on the bad top (chain 12 on the request synchronizer's first stage)"
2026-12-26-closure-probe-3,94db189,oit_resolver,whole-top route from the guides alone (scratch),,,,,0,,,,"closure-dry-2's edits with the wires of all 10666 signal nets destroyed and their guides kept, detailed_route with the flow's settings at 12 threads: markers 3139, 366, 187, 7, 0 in five iterations, about 17 minutes (the flow's own route of this top: 2880, 336, 128, 4, 1, 1, 0); the probe was stopped in post processing"
2026-12-26-closure-11,8d810f1,oit_resolver,make top-closure (clean clone),,,,,0,,,,"make top-closure at 8d810f1 from 00:07 UTC: chain 12's end moved from u_request_sync.stage[0][1] to read_data[4], 57 strip repeaters, 57 input ends under 25 ps of hold, 9 clock moves with 78 clock buffers and delay cells; the wires of 10666 signal nets destroyed, guides kept; route 3139, 366, 187, 7, 0 markers; final report and GDS; about 25 minutes at 8 threads; then make targets-final PASS and make scan-shift FAIL on chain 12 (the chain list that it reads is the stitch's, which chain_end.tcl does not rewrite)"
2026-12-26-closure-11-signoff,8d810f1,oit_resolver,signoff run on the new top's closure,-1.25,,1.54,,0,1499.1,90965,,"signoff run signoff/oit_resolver.toml -j 14 --record in the clone, 00:47 to 01:21 UTC: SIGNOFF FAIL oit_resolver (not signed off): 28 passed (crossings, clocks, routing, drc, lvs, ir, levels and goals among them); failed: slack, setup/func/SS -1.247 ps on quad_depth[10] to u_input.g_near[0].entry[42]/D, 1 of 4935 ends; the port delays count from u_bridge_core.read_data[4] (583.9 ps at SS), the chain end that the closure moved to the mean; hold +1.54 ps (estimate); runs/reports/thirteenth-pass-closure-11.txt"
2026-12-27-path-probe-1,8d810f1,oit_resolver,one-corner timing of closure-11's signed-off top (scratch),-1.2,,90.6,,,,,,"openroad on sign-off's final.odb and parasitics with the project's functional SDC, one corner a session, SPEF read before the SDC as sign-off does: quad_depth[10] to u_input.g_near[0].entry[42]/D setup -1.2 ps at SS, hold +90.6 ps at FF; hold5343 as HB4xp67/HB3xp67/HB2xp67/HB1xp67/BUFx2: setup -1.2/+29.6/+58.3/+81.2/+116.8 ps at SS, hold +90.6/+78.5/+67.1/+56.0/+44.1 ps at FF; with the SPEF read after the SDC the same path read -16.8 ps (another reference register)"
2026-12-27-shift-1,36700bc,oit_resolver,scan shift of closure-11's top with the rewritten chain list,,,,,,,,,"chain_end.tcl of 36700bc run alone on the route step's top (it writes the stitch's list with chain 12's last two flops swapped, and stops with FLW-1005 on a list already swapped), then scripts/scan/scan_shift.py oit_resolver --odb closure-11's 6_final.odb --chains that list: PASS, 14 chains"
2026-12-27-closure-dry-1,36700bc,oit_resolver,the closure's four scripts without routing (scratch),,,,,,,,,"chain_end, strip_repeaters, clock_eco and port_setup on the route step's top of the clean clone, 8 threads, about 4 minutes a try; first with a 15 ps margin (0 input ends under it; worst u_input.g_near[0].entry[42]/D at +21.1 ps in sign-off's reading; reference shift +27.1 ps at SS and -13.1 ps at FF), then at 40 ps (a NaN from a pin arrival property stopped it; the delay now comes from the path's points), then at 40 ps: hold5343 and hold5268 HB4xp67 to HB3xp67, setup +51.2 and +64.0 ps, hold through them +70.5 and +64.9 ps"
