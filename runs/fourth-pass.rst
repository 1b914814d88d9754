Fourth pass: sorter clock slew and hold, top port skew and scan outputs
========================================================================

The build folder did not survive between sessions, so every level was built again from
the committed files. Figures name their run in ``runs/runs.csv``.

Bank
----

The bank was rebuilt to GDS with the flow of commit 067e66e. Its changes since the signed-off
run (commit 5612dd3) are code that runs only where a level sets ``OIT_PORT_SKEW`` or
``OIT_SCAN_OUTPUT_BUFFER``, which the bank does not, so its stamps from the tree on were
written again by ``scripts/flow/stage_hash.py`` instead of rebuilding it. The rebuilt bank
gave the same sign-off figures to the last digit as before (``runs/signoff.csv`` did not
change): SIGNOFF PASS, +50.0 ps setup, +0.28 ps hold, written into the default sign-off
folder that the top's levels check reads (2026-12-24-signoff-1).

Sorter clock slew
-----------------

The third pass took the 83.4 ps clock slew on the pixel counter's 13 clock pins for a clock
gate that drives its registers with no buffer. The rebuilt sorter's tree shows otherwise:
the pixel counter's registers hang on the free registers' tree (no clock gate), which the
tree builder made of two leaves only, one 87 x 64 um and one 29 x 124 um across, each driven
by one BUFx12. The 30 um cluster diameter does not bind with so few sinks. The sorter now
sets ``OIT_CLOCK_REACH = 40``, the top's rule that gives sinks more than 40 um from their
tree buffer a buffer of their own: 7 buffers in the sorter.

Sorter hold
-----------

Sign-off read -1.6 ps at SS on ``scan_in[3]`` where the flow's own extraction read +1.0 ps.
The route ECO now aims 5 ps past zero in the sorter (``OIT_ROUTE_HOLD_MARGIN = 5``).

Top scan outputs
----------------

The third pass missed the scan outputs' 0.5 ns functional budget by 24 ps. A scratch tree
on the sorter's clock-tree views (the top's placement, timing before repair) showed the
path from bank 2's ``scan_out[0]`` to ``scan_out[8]``:

- bank 2's clock pin at 490 ps, its clock-to-output arc 414 ps;
- the flow's output port buffer, 37 ps;
- ``port_buffer_scan_out_8``, an HB4xp67 delay cell, 153 ps.

The delay cell is the scan port buffer that the top asks for because one scan *input* was
15 ps short of hold behind a plain buffer; it was put on the outputs too. The scan outputs
now get a BUFx4 (``OIT_SCAN_OUTPUT_BUFFER``). Each bank's scan pins also stand on the
north edge straight above the bank's own scan pins, in place of the centre of the edge,
which shortens the wire from bank 0 by about 250 um.

Top port skew
-------------

Sign-off holds the registers on port paths within 50 ps of their mean clock arrival; the
third-pass tree had 141 of 590 beyond it at SS, the input stage's credit registers 69 ps
early. ``cts_post.tcl`` now, where a level sets ``OIT_PORT_SKEW`` (the top: 30 ps), finds
the port registers (fan-out of every input but ``scan_en`` and ``test_mode``, fan-in of
every output), and in up to five rounds

- puts the early registers of one clock net behind a BUFx4 of their own, at their centre;
- moves each late register once from its leaf onto the net that drives the leaf's
  buffer, where that net's driver is a buffer or clock gate within 40 um.

The first version counted the partitions among the registers, because the timer treats a
partition's timing view as a register. A partition's clock pin is early on purpose, by its
insertion delay, so the script delayed it: bank 2's clock pin came to 770 ps against a
578 ps mean, and hold repair after the tree stopped with RSZ-0060 at -139 ps into the
sorter's return inputs. The partitions are now left out. In the scratch tree the script
then ended with no register early and 2 of 596 late by more than 30 ps (mean 564 ps at
SS), with 10 buffers and 43 registers moved up, and the partitions' clock pins at 338 to
490 ps.

Slew and capacitance at the top
-------------------------------

The routed third-pass top read 114 slew and 33 capacitance misses at sign-off on nets that
global routing's estimate had passed. The top's repairs before routing now keep 20% of
each limit in hand (``SLEW_MARGIN`` and ``CAP_MARGIN``). The scratch top on the sorter's
clock-tree views read +0.31 ps setup, no negative slack and 8 slew misses after global
routing.

Sorter sign-off
---------------

The sorter was rebuilt from the tree (flow of commit 772ab49). The flow's extraction read
-10.0 ps setup and -2.0 ps hold after detailed routing, and -9.7 ps and +2.4 ps after the
route ECO. Sign-off (2026-12-24-signoff-2): clock slew and hold (+1.4 ps) now pass, and
so does everything else but setup, -7.2 ps at SS on two endpoints, ``ret1_data[170]`` and
``[171]`` into ``u_input.g_bus[1].held``. Each of these return inputs carries an HB4xp67
(138 ps) and a BUFx4 that the route ECO's hold repair put there on its way to 8 ps of hold
(the 5 ps aim and its 3 ps margin), so the higher aim that mended the scan input cost these
functional inputs their setup (runs/reports/oit_sort-setup-func-SS.txt). A scratch STA
session on sign-off's own netlist, parasitics and constraints at FF read hold on the same
two paths at +56.0 and +52.2 ps, with the HB4xp67 giving 55 ps there: those two delay
cells are far larger than hold needs. The next step is an ECO on the routed sorter that
swaps them for HB1xp67 cells, and a hold margin aimed at the scan inputs alone.

Top flow
--------

The top was built on the fourth-pass bank and sorter views (flow of commit 772ab49). After
the tree, the port registers' balancing found 242 of 596 port registers more than 30 ps
early and 50 more than 30 ps late at SS; it put 23 buffers in and moved 43 registers up
the tree, and left none early and 45 late by more than 30 ps (the limit is 50). After
global routing setup read +1.87 ps with 2 slew misses; detailed routing ended with no
marker, at +39.1 ps setup, -8.1 ps hold and 10 slew misses in the flow's extraction. The
route ECO made its slew repair's 3 delay cells buffers, repaired hold and routed 4,069
nets again: +28.7 ps setup, +14.5 ps hold and 6 slew misses, against -169.1 ps and 114
slew misses in the third pass.

Top sign-off
------------

Sign-off's timing groups on the routed top (``signoff run --only timing``,
2026-12-24-signoff-3, flow of commit 772ab49): setup +24.9 ps at SS (worst path
``quad_rgba[7]`` into lane 0's first stage), hold +15.0 ps, port skew 45.3 ps against
50 ps, the scan outputs inside their 0.5 ns functional budget, capacitance with no miss.
Slew fails on 6 pins at SS, the worst 365.8 ps on ``_2906_/Y`` against 320 ps, the same
count that the route ECO's own extraction read after its repair. The excerpts are in
``runs/reports/oit_resolver-signoff-timing.txt`` and
``runs/reports/oit_resolver-setup-func-SS.txt``.

Own checks on the fourth pass: scan shift through all 14 chains of the top and every
chain of the bank and the sorter passes; ``make targets-final`` passes at all three
levels. ``make clock-report``: at SS the top's 1,758 core-clock registers arrive from 450
to 664 ps (mean 538 ps, skew 213.6 ps), and the partitions' clock pins 125 to 232 ps
before that mean; at FF 282 to 434 ps.

The full sign-off run of the fourth-pass top (2026-12-24-signoff-4, ``--record``) ends
SIGNOFF OPEN: 27 checks pass, among them drc, lvs, ir (2.14%), slack, clocks, routing,
bench, gatesim and mutants; electrical (the 6 slew pins) and levels (the sorter) stay
open under their pending rows (``runs/reports/oit_resolver-signoff.txt``).
