Sixth pass: closure ECO at the top, sorter sign-off, revision B
===============================================================

This pass kept the fifth-pass databases of every level. It signed off the sorter in a
whole run, mended the top's slew by a scripted ECO on its routed database, and built
revision B's bank. Figures name their run in ``runs/runs.csv``.

Sorter
------

The whole run that the fifth pass left due passed (2026-12-24-signoff-7)::

    SIGNOFF PASS oit_sort: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.00342 hold_slack_ns=0.005348 timed_endpoints=24740 ...

The database is the fifth pass's, so the figures equal those of 2026-12-24-signoff-6.

Top slew
--------

The fifth-pass top reached GDS with 18 slew misses in the flow's final report, the worst
452 ps at SS against 320 ps::

    _3484_/A                              320.00  452.26 -132.26 (VIOLATED)
    _2865_/A                              320.00  451.68 -131.68 (VIOLATED)
    _3422_/A                              320.00  439.50 -119.50 (VIOLATED)

Every one but a clock net is a return net from bank 0 or bank 3 to the sorter, driven by a
BUFx4f that the repair before routing placed in the channel next to the outer bank, with a
single INVx1 load in the channel next to the sorter. The route of ``net6322`` runs down the
channel at x = 121 um, east along the south strip at y = 7.5 um on M2 to M4, and up the
channel at x = 238 um, about 200 um in all::

    - net6322 ( _3484_ A ) ( wire6324 Y ) + USE SIGNAL
      + ROUTED M2 ( 121257 32283 ) ( 121401 * )
      NEW M3 ( 238581 7749 ) ( * 50607 )
      NEW M2 ( 176130 7410 ) ( 238830 * )
      ...

Its extracted wire is 7.3 kOhm and 41 fF. M7 is vertical and the top routes no higher,
so an east-west net has to take a strip past the bank between, and the repairs work on a
Steiner tree straight over that bank, where no cell can be placed. They leave the whole
detour to one driver, and each slew round of the route ECO buffered along the same tree
again, which is why the rounds did not converge (19, 14, 12, then 18 misses).

The fix is a scripted ECO on the routed top (``flow/scripts/strip_repeaters.tcl``, run by
``make top-closure`` in the flow variant ``closure``). It reads the flow's extraction, takes
every load pin over 80% of its slew limit (47 nets, the 18 misses among them), finds the
path from the driver to the load on the net's route guides, and puts a repeater of the
driver's kind half-way along it, in the strip. Only the new cells are legalized, and the
changed nets are routed again. Their hold slack at FF was 167 to 254 ps before, and the
repeaters make the paths faster, so hold was not a concern.

The first run of the stage was stopped by the kernel's out-of-memory killer in detailed
routing (18 GB), while a second top-level routing ran beside it. The stage now takes
8 threads, and no two top-level routings run at once.

Revision B
----------

ECO 1's and ECO 2's patches apply to one tree in that order with no fuzz, and ECO 2's
bank script runs unchanged on ECO 1's routed bank: 3 cells added, none moved, 0 routing
markers (``make b-oit_bank``). ECO 1's repeat burst now ends the ``+test=hazard`` run, so
that B's bench keeps its 12 runs. ECO 1's bank alone passed every check of its sign-off
configuration, equivalence on the synthesized netlist of the patched tree included, but
``record``, because that run was made without ``--record``.

The head read path of the bank (heads macro to A2's head and count registers), at SS on
sign-off's own files:

.. list-table::
   :header-rows: 1

   * - Revision
     - Heads read to A2
     - Worst path to A2's head and count
   * - A (2026-12-24-signoff-5)
     - +606.5 ps
     - +606.5 ps, the heads read
   * - A with ECO 1 (its sign-off run before ``--record``)
     - +551.0 ps
     - +539.9 ps, the forward from A2's own count
   * - B (2026-12-24-signoff-b-1)
     - +551.0 ps
     - +539.9 ps, the forward from A2's own count

These come from a session on each run's own timing files (its database, SPEF and SDC),
with ``report_checks`` from the heads macro and to ``u_append/stage2_head*`` and
``stage2_count*``.

B's bank passed its whole sign-off run (2026-12-24-signoff-b-1)::

    SIGNOFF PASS oit_bank-b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +44.49 ps and hold +4.44 ps (A: +44.54 and +4.57 ps), the repeat burst at
1,024 cycles and ``DROP_COUNT`` at 4,095 in both of its tests. ECO 1 and ECO 2 together
added 45 cells to the bank and removed 5, against the limit of 300 a partition
(``make eco-count``); the count's check fails on a bank with 301 cells moved
(``make eco-count-fault``). Scan shift passes through B's chains, chain 1 now 1,459 flops
long (A: 1,457).
