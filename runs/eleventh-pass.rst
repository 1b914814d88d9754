Eleventh pass: the closure's timer crash, and the clock ECO's shifts at FF
=========================================================================

The tenth pass left the clean top one hold end short (-3.16 ps at FF, 2026-12-25-release-4)
with an untried change to the clock ECO's hold step, and a timer crash in the closure stage
whose cause was not found. This pass found the crash's cause, made the hold step predict
each move's shift at FF on its own, and ran ``make signoff`` again in the clean clone with
the figures recorded. Figures name their run in ``runs/runs.csv``. No design file, no flow
stage before the closure, no constraint and no locked limit changed.

The crash in the closure
------------------------

The first closure of this pass (2026-12-25-release-5, commit 672c197) stopped as the first
try of release-4 had, in the clock ECO's first timing update after the 46 strip
repeaters::

    [INFO FLW-0989] 46 repeaters added, 92 nets to route, 261 fill and decap cells removed ...
    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    10# sta::dbNetwork::vertexId(sta::Pin const*) const
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

That makes two crashes in three clean closures. The stage loads the routed top with its
own constraints (``6_final.sdc``), whose input delays name a reference register
(``resample_first_n`` for the core clock, chosen at the route step as the register nearest
the mean arrival). The clock ECO then sourced the flow's SDC again. That SDC asks for the
register nearest the mean once more, and on the extracted top it can be another one. A
``set_input_delay`` without ``-add_delay`` then replaces the old delay. OpenSTA deletes the
old delay object but leaves it in its index by reference pin. The arrival search later
visits the old reference register, follows that index to the freed object, and stops, or
reads whatever the memory holds by then. The sign-off's SDC helpers carry a guard for this
case, but it only knows the delays set after it was loaded, and ``6_final.sdc`` is plain
``write_sdc`` output.

Commit f3fcffa keeps the constraints that the stage loaded, and reads only the sign-off's
arrival procedures (``mean_clock_arrival`` and the latencies), which the clock ECO uses.
A dry run on the clean top with it (2026-12-25-clock-trial-9) made the same moves and the
same hold cells as the run before it. The worst setup across the moves, ``scan_in[12]``
to ``first_rgba[2]/SI``, reads 44.4 ps after them in place of 33.9 ps, since its
reference register is now the route step's.

Shifts at FF
------------

Release-4's one miss, ``first_index[7]`` to ``pix_index[7]/D``, is a path from the first
clock gate's branch into the second's. Both branches moved. The hold step had scaled each
move's shift at SS by the ratio of the corners' mean latencies (0.61). Release-4's own
sign-off timing (``sta.tsv``) gives the real shifts, against the clean top before closure:

============================ ========== ========== ========== ========== =============
Mover                        SS moved   FF moved   FF by the  FF, own    chain
                                                   ratio      model      (stages, um)
============================ ========== ========== ========== ========== =============
first gate (42 registers)    -136.9 ps  -108.8 ps  -72.4 ps   -87.1 ps   4, 147
second gate (42 registers)   -35.5 ps   -15.2 ps   -29.3 ps   -28.8 ps   2, 134
``resample_second_n[2]``     -52.1 ps   -33.7 ps   -31.9 ps   -31.6 ps   3, 135
``second_valid``             -58.4 ps   -37.7 ps   -27.9 ps   -28.1 ps   3, 147
============================ ========== ========== ========== ========== =============

The FF column is the sign-off's FF arrival less the 9 ps by which it stands above the
flow's for the median register; the SS offset is 0.5 ps. The second gate moved 36 ps at SS
and only 15 ps at FF: the old path and the new chain differ in make-up (a gate and leaf
buffers against BUFx12 stages and long wire), so one ratio can't serve every move.

Commit 9b4466c predicts each move's shift at FF from its own parts: the tap's and the
mover's arrivals at FF, and the new chain at 0.53 of its predicted delay at SS (0.45 to
0.59 on release-4's seven chains). That brings the first gate to -87.1 ps, still 22 ps
short, and leaves the second gate where it was. The pair's skew changed by 94 ps at FF
against 58 ps predicted, so the margin of each pair is now 15 ps plus its whole predicted
change of skew at FF (half of it in 54de712). In a dry run on the clean top
(2026-12-25-clock-trial-8) this puts one HB4xp67 before 16 D pins of the pixel stage,
among them ``pix_index[7]`` and the four ``pix_rgba`` ends that release-4 left at
+2.7 to +7.3 ps. Their setup slack at SS is at least 647 ps before the cell, which takes
about 138 ps of it. With the scan inputs, that is
23 delay cells on 21 ends.

The clean run (commit f3fcffa)
------------------------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` ran in the clean clone from 22:14
UTC (2026-12-25-release-6). Its build folder started empty in 2026-12-25-release-1, and
the stages whose inputs were unchanged were kept by their content stamps: every flow stage
of A up to the top's final stage, which this pass did not touch. The closure, the ECO
stages and every sign-off run ran again.

The closure made the moves of the dry runs: 46 strip repeaters, then 7 clock moves with
19 clock buffers, and 23 HB4xp67 on 21 ends. It routed with 0 markers in 54 minutes.
Its sign-off passed::

    PASS  slack        39 of 39 items passed, 54 s
    PASS  clocks       16 of 16 items passed, 690 s
    PASS  drc          3 of 3 items passed, 2935 s
    SIGNOFF PASS oit_resolver: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ==================== ==================== ====================
Clean top                        before closure       release-4 closure    release-6 closure
================================ ==================== ==================== ====================
port skew at SS (at most 50 ps)  102.2 ps             42.2 ps              42.2 ps
clock pin slew at TT (60 ps)     125.2 ps             45.6 ps              45.6 ps
setup at SS                      +51.99 ps            +52.02 ps            +52.02 ps
hold at FF                       +14.41 ps            -3.16 ps (1 end)     +13.42 ps
``first_index[7]`` to            +95.1 ps             -3.16 ps             +48.4 ps
``pix_index[7]/D`` at FF
``first_rgba[21]`` to            +102.2 ps            +2.70 ps             +48.1 ps
``pix_rgba[21]/D`` at FF
verdict                          (timing only)        FAIL: slack          PASS
================================ ==================== ==================== ====================

The two pairs' figures before closure are the flow's, from the clock ECO's log; the others
are sign-off's. The worst hold end is now a quad input register, ``quad_rgba[2]`` to
``skid_entry[0][2]/D`` at +13.4 ps, which no move touches (+14.4 ps before closure).

A's own checks passed in the same run: scan shift (14 chains), four-state reset, flat
timing (no endpoint below zero; the least margins are hold +2.7 ps on the quad inputs, where
flat timing counts the budget from the mean of every register on the die, and setup
+7.8 ps in the sorter), the routed targets, the clock report, the IR sum (at most 2.56%,
bank 3's supply) and A's hand-off views. The three levels' figures were written to
``runs/signoff.csv`` and committed, so the record check now compares with the clean build.

B's top on the clean closure
----------------------------

In the same run, ECO 1's, ECO 2's and B's bank stages routed with 0 markers, and B's bank
passed its sign-off. B's top stage stopped at once::

    [ERROR FLW-0999] 0 synchronizer stages feed u_bridge_core.acknowledge_toggle$_SDFF_PP0_

ECO 2's top script takes the request synchronizer's second stage from the inputs of the
gate that drives the acknowledge toggle. On the clean top the flow's hold repair had put
an HB4xp67 (``hold5117``) on that input, so the gate's input came from the delay cell. The
working build's top had none there, which is why the script had passed before. Commit
792e67d follows the trace back through buffers and delay cells.

B's top stage then ran again in the clone at 792e67d (2026-12-26-release-6b): 104 cells
added as before (14 scan flops on chain 12, 9 repeaters, one tap buffer), 0 routing
markers in 46 minutes. The steps after it ran with the steps that they need marked as
built, and with ``--record``:

======================================== ========== ================================================
Step                                     Result     Figures
======================================== ========== ================================================
``oit_resolver-b`` sign-off              PASS       30 checks; setup +34.01 ps (``u_bank3/sts_drop``
                                                    to ``drop_count[6]``), hold +8.71 ps, port skew
                                                    41.5 ps at SS, clock pin slew 45.6 ps at TT,
                                                    IR 1.86%, frozen 0 changes
``b-scan-shift``                         PASS       B's bank and top chains
``eco-count``                            PASS       bank 45 added, 5 removed; top 104 added
``b-flat-timing``                        PASS       no endpoint below zero; least hold +2.3 ps
``handoff-b``                            PASS
======================================== ========== ================================================

Each ECO's own sign-off on A's bank (the steps of ``make signoff-eco``) then ran in the
same clone at commit 7456cae, on the ECO bank stages of release-6
(2026-12-26-release-6-eco). Both got SIGNOFF PASS with 29 checks: ECO 1 at setup
+44.28 ps and hold +4.22 ps, ECO 2 at +44.42 ps and +4.57 ps. Their recorded figures
equal the committed ones.

What was not done
-----------------

- Release 1.0 is not marked. Every step of ``make signoff`` has passed on the clean build,
  but in two invocations at two commits: f3fcffa for everything but B's top, and 792e67d
  for B's top and the five steps after it. The fix in between touches only ECO 2's top
  script, yet the release is one whole run at one commit. That run takes about three and
  a half hours, since a change under eco/ reruns every ECO stage; it did not fit in this
  session.
- The dry runs of the clock ECO ran outside the repository and wrote no database.
