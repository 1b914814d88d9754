Fifth pass: frozen outlines, hold repair that keeps setup, top slew and flat reference
======================================================================================

The outlines are now part of the locked limits, as a goal on ``die_area_um2`` at each
level. This pass rebuilt the bank at its outline, changed the hold repair of every level,
and rebuilt the sorter from its clock tree and the top from synthesis. Figures name their
run in ``runs/runs.csv``.

Bank outline
------------

The fourth-pass bank die was 10,975 um2 against the specification's 10,650 um2, and its
placed utilization 44.4%, under the 46% that the outline is derived from. The core is now
100.71 um square (373 rows of 0.27 um and 1,865 sites of 0.054 um, the grid value nearest
100.8 um), and the die 102.87 um square, 10,582 um2. The pool's pin channels came out at
7.14 um (7.6 before), and the ECO provisions stand: the soft stripes beside the heads
macro and the free north pin slot for ``sts_drop`` (FLW 922 at x = 68.08 um). The top's
die follows, 581.04 x 159.348 um (92,590 um2 against 94,200).

Hold repair that spends setup
-----------------------------

The fourth-pass sorter missed setup by 7.2 ps on ``ret1_data[170]`` and ``[171]``. A
session on sign-off's own files (the routed sorter, FF) shows the path to
``u_input.g_bus[1].held[170]``::

    ret1_data[170] (in)                       3.6  155.7
    hold14043/Y (HB4xp67_ASAP7_75t_R)        55.3  211.0
    hold13554/Y (BUFx4_ASAP7_75t_SL)         20.5  232.3
    input315/Y (BUFx2_ASAP7_75t_L)           14.4  249.8
    ...
    slack (MET)                                     56.0

The capture register is clocked 27 ps after the reference register, behind its bus's
clock gate, so the input needs about 40 ps of delay at FF. The repair after the tree gave
it a BUFx4 (20.5 ps), and the route ECO, aiming at 8 ps, added the HB4xp67 for the last
few picoseconds: 55 ps at FF and 138 ps at SS.

The resizer picks one cell for every hold miss of a run, the buffer with the most
fast-corner delay per area (``rsz::report_buffers_cmd`` on the flow's two corners):

.. list-table::
   :header-rows: 1

   * - Cells allowed
     - Cell chosen for hold
   * - the platform's list (delay cells barred)
     - BUFx2_ASAP7_75t_R
   * - every HB*xp67 freed, as the flow did after the tree and in the route ECO
     - HB4xp67_ASAP7_75t_R
   * - HB1xp67 alone freed
     - HB1xp67_ASAP7_75t_R

It checks setup only as the path's slack against that cell's delay, with no margin unless
one is given, and afterwards against the design's worst slack alone. The route ECO gave
no setup margin, and the sorter's worst slack was already -9.7 ps in the flow, so a cell
that took one path from +131 ps to -7 ps passed both checks.

The fix is in the repair itself (``flow/scripts/hold_repair.tcl``): hold is repaired once
for each delay cell, HB4xp67 down to HB1xp67, with only that delay cell allowed and with
a setup margin of 20 ps (``OIT_HOLD_SETUP_MARGIN``). A cell goes in only where the path's
slack at SS exceeds its delay and the margin, and what the large cells cannot mend with
setup to spare, the smaller ones mend in smaller steps. The same procedure serves the
repair after the tree and the route ECO at every level.

Delay cells and hold buffers on port and return paths, counted on sign-off's files at
SS (fourth pass) and by the flow after each repair (fifth pass):

.. list-table::
   :header-rows: 1

   * - Level
     - Fourth pass, routed
     - Fifth pass, after the tree
     - Fifth pass, routed
   * - Bank
     - 71 cells, 5.6 ns
     - 70 cells, 5.7 ns
     - (pending)
   * - Sorter
     - 938 cells, 84.7 ns
     - (pending)
     - (pending)
   * - Top (ports and partition pins)
     - 1,457 cells, 89.1 ns
     - (pending)
     - (pending)

Top slew
--------

The six pins over 320 ps at SS on the fourth-pass top are bank 3's return beats into the
sorter (``ret3_data[40]`` to ``[45]``, driven by an INVx2 or a BUFx3 at x = 462 um to the
sorter's east edge at x = 343 um, 38 to 45 fF) and two quad lane bits into bank 1 (19 to
20 fF behind an INVx1). The return nets cross bank 2, where the top may route east-west
only in the strips, so the routed wire is longer than the Steiner estimate that the repair
before routing works from. The route ECO's slew repair found 10 misses on the extracted
design and mended them on estimates again; after the nets were routed again 6 stayed over.

The route ECO's slew repair now keeps the level's margins (``SLEW_MARGIN`` and
``CAP_MARGIN``, 20% at the top), and up to two more rounds follow, each on the design as
routed and extracted again.

Flat timing reference
---------------------

The flat run counted the quad input budget from the mean clock arrival over every register
on the die, the partitions' own registers included, while the top's sign-off counts it
from the top's registers, where the partitions are views. The interface document now says
that a port budget counts from the mean over the block's own registers, as a chip's
integrator sees the block, and the flat script uses that reference.

On the fourth-pass databases (2026-12-24-flat-2) the quad inputs then read +24.88 ps at
SS flat, the top's own figure, against -13.4 ps before. Six endpoints stayed below zero,
all hold on scan paths inside the partitions at FF: -0.9 ps in the sorter, -0.7 and
-0.1 ps in bank 3. The partitions' route ECOs now aim past zero (bank 5 ps, sorter 8 ps),
which flat timing in the closing notes of the sign-off tool puts at 4 to 6 ps.

Results so far
--------------

- Bank: SIGNOFF PASS at its outline (2026-12-24-signoff-5), setup +44.5 ps, hold +4.57 ps.
  The route ECO's ladder put 69 HB4xp67 and 1 HB2xp67.
- Sorter (2026-12-24-signoff-6): setup +3.42 ps (from -7.2), hold +5.35 ps. The ladder
  after the tree still placed 1,213 HB4xp67, each with setup to spare, and the port and
  return paths carry 943 cells (84.6 ns at SS) after the route ECO against 938 (84.7 ns)
  before. The run failed only on the pending setup row, which had nothing left to excuse.
- Top (2026-12-24-route-7): reached GDS with setup +39.5 ps and hold +14.5 ps in the flow's
  extraction, but the slew rounds did not converge: 12 misses after the first round and 18
  after the second. Each round's repair again judges the nets it changes on estimates, and
  the rerouted nets detour. Not yet signed off; the slew repair needs a different approach
  (for example sizing the drivers of the listed nets on the extracted loads, without new
  wires).
