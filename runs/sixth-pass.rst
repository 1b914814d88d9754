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

Flat timing
-----------

``make flat-timing`` on the fifth-pass bank and sorter and the closure top, each from its
own sign-off run (2026-12-24-flat-3), passes with no endpoint below zero::

    u_sort     setup        4.2         0.0  11398     0       3.4 oit_sort      ...held[399]... to ...held[435]$_DFF_P_/D (setup)
    u_bank3    hold         0.6         0.0   6254     0       4.6 oit_bank      u_bank3/clear_word[4]$_SDFFE_PP0P_/QN to u_bank3/u_heads/u_macro/waddr_in[4] (hold)
    u_sort     hold         2.9         0.0  11398     0       5.3 oit_sort      u_sort/u_blend.token[3]$_SDFF_PP0_/QN to u_sort/u_input.g_bus[3].held[6]$_DFF_P_/SI (hold)

.. list-table:: Worst flat slack, functional mode
   :header-rows: 1

   * - Figure
     - Fourth pass (2026-12-24-flat-2)
     - Sixth pass (2026-12-24-flat-3)
   * - Endpoints below zero
     - 6
     - 0
   * - Hold inside bank 3 (FF)
     - -0.7 ps
     - +0.6 ps
   * - Hold inside the sorter (FF)
     - -0.9 ps
     - +2.9 ps
   * - Quad input setup (SS)
     - +24.88 ps
     - +35.4 ps

The route ECOs' aim past zero (bank 5 ps, sorter 8 ps) covered what flat timing costs,
with 0.6 ps to spare in bank 3, which is little: a partition rebuilt later should keep the
same aim or more. The ``flat_timing`` row is gone from signoff/pending.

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

B's top
-------

ECO 2's top script (``eco/eco2/top.tcl``) runs on the closure top. It replaces the bank
master with one that has the ``sts_drop`` pin, adds the synthesized count and tile start
logic (``eco/eco2/top_logic.sv``, 98 cells with 14 scan flops on chain 12), and the ECO
stage routes it with 0 markers (2026-12-24-eco-b-2). The flow's report on B's bank views
shows what is left::

    Startpoint: u_bank3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_regs.drop_count[0]$_SDFF_PP0_
    worst slack max -26.52

    eco2_100/C                            320.00  395.55  -75.55 (VIOLATED)
    eco2_102/A                            320.00  364.24  -44.24 (VIOLATED)

The strobes of the outer banks cross the die to the count beside the ring node, and like
the return nets they detour through the strips. The script puts one repeater on the
strobes of banks 0 and 3, which is not enough. The next step is the strip repeaters'
method on the strobe nets, inside the ECO stage, before B's top is signed off.

B's top's whole run (2026-12-24-signoff-b-2) confirms it::

    fail setup/func/SS: -0.026524 ns (at least 0), u_bank3/sts_drop to u_regs.drop_count[0]$_SDFF_PP0_/D; 10 of 4963 endpoints miss, by 0.2414 ns in all
    fail slew/func/SS: 2 pins over; worst eco2_100/C 0.3955 ns (at most 0.32), eco2_102/A 0.3642 ns (at most 0.32)
    SIGNOFF FAIL oit_resolver-b (not signed off): 27 passed; failed: slack, electrical; open: clocks; ...

Everything else passes, equivalence of the ECO netlist with the patched RTL, frozen
against the closure top, the bench with its DROP_COUNT goals and gate simulation among it.

Clock checks of the top
-----------------------

The closure top's whole run failed only on its clock checks::

    fail port_skew/func/SS/core_clk: 0.1448 ns (at most 0.05), u_core_reset.resample_second_n[2]$_DFF_P_/CLK at 0.6644, mean 0.5196; 3 of 590 port registers over
    fail slew/func/TT: 62.064 ps (at most 60), u_input.north_valid[3]$_SDFF_PP0_/CLK; 1 of 1858 pins over

The flow's report gives ``resample_second_n[2]`` its clock 689 ps after the edge before the
closure ECO and 704 ps after it, so the ECO did not cause it. Its capture clock path ends::

    clkbuf_1_1_0_clknet_region_east_regs/Y (BUFx12_ASAP7_75t_L)   32.5  1495.9
    clkbuf_far_73673/Y (BUFx12_ASAP7_75t_L)                       128.6  1624.5

The far buffer stands east of bank 3, and its input net comes from the channel west of it
through the south strip. The slow clock pin sits behind ``wire3663``, a long-wire buffer
that the repair put on the same region's clock. Both want a clock ECO in the closure stage
(a far buffer fed from an earlier branch, and the long wire split); they are in
signoff/pending until then.
