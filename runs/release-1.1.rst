Release 1.1: the new ring node, signed off in both revisions at one commit
==========================================================================

Release 1.1 carries the ring node that answers a request for itself with the error response
whenever an access is pending or its response still waits for a free slot, ``ID`` included
(*Painswick-OIT resolver specification*, section Configuration ring). The top of both
revisions was built again for it, from synthesis (runs/twelfth-pass.rst to
runs/fifteenth-pass.rst). This record is the one whole ``make signoff`` of both revisions
that makes the release, 2026-12-27-release-14, and the steps of ``make signoff-eco`` run
beside it. Its figures are in ``runs/runs.csv`` and ``runs/signoff.csv``, and its summary
and verdict lines are in ``runs/reports/fifteenth-pass-release-14.txt``.

The run
-------

- Command: ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` at commit 6b90cbf.
- Where: the clean clone of 2026-12-25-release-1, pulled to 6b90cbf with no change in its
  working tree but ``runs/signoff.csv`` restored to the commit's.
- When: from 08:34 to 11:04 UTC on 2026-12-27, wall time 2 h 29 min.
- Kept by content stamps: every flow stage of A up to the top's final stage, built in this
  clone by the earlier runs of this pass and the passes before it. The top was last built
  from synthesis there in the twelfth pass.
- Run again: the top's closure stage (its partition clock script had other content since
  the last run), the partitions' views, ECO 1's, ECO 2's and B's bank stages and B's top
  stage (their stamps hash eco/, flow/, scripts/, rtl/ and sim/), every sign-off run and
  every check of the project's own.

All 23 steps passed, and make ended with "signoff: every step passed".

================================  =========================================================
Step                              Result in 2026-12-27-release-14
================================  =========================================================
oit_bank                          SIGNOFF PASS, 28 checks; setup +44.10 ps, hold +4.39 ps
                                  (estimates)
oit_sort                          SIGNOFF PASS, 27 checks; setup +3.42 ps, hold +5.35 ps
oit_resolver                      SIGNOFF PASS, 29 checks; setup +24.02 ps, hold +3.70 ps,
                                  IR 1.80% (estimates); port skew 43.9 ps at SS, clock pin
                                  slew 41.3 ps at TT
scan-shift, four-state            PASS (the top with 14 chains)
flat-timing                       PASS, no endpoint below zero; least hold +3.7 ps in the
                                  top's input stage, +4.4 ps in the banks and +4.7 ps into
                                  the sorter, setup +4.2 ps in the sorter (estimates)
targets-final, clock-report       PASS (channels 11.90 to 11.99 um; skew 237.9 ps at SS
                                  recorded)
ir-sum                            PASS, at most 2.56% (16.12 mV at bank 3; estimate)
handoff-a                         PASS
eco1-oit_bank, eco2-oit_bank      PASS; 42 and 3 cells added, 0 routing markers
b-oit_bank, b-bank-views, b-synth PASS; 45 cells added, 5 removed, 0 routing markers
b-oit_resolver                    PASS; 104 cells added, 43 of them SLVT adder gates, 0
                                  routing markers
b-signoff-oit_bank                SIGNOFF PASS, 29 checks; setup +43.82 ps, hold +4.28 ps
                                  (estimates)
b-signoff-oit_resolver            SIGNOFF PASS, 30 checks with frozen; setup +28.82 ps,
                                  hold +4.63 ps, IR 1.80% (estimates); port skew 44.2 ps,
                                  clock pin slew 42.5 ps at TT
b-scan-shift, b-flat-timing       PASS; no endpoint below zero, bank 3's ``sts_drop``
                                  crossing +95.5 ps flat (estimate)
eco-count, eco-count-fault        PASS (at most 104 of 300 cells a partition); the fault
                                  check failed the bad input, as it must
handoff-b                         PASS
================================  =========================================================

A's closure is release-12's by content: its route took the same
passes to the same markers, and its picture (``make top-closure-image``) is the committed
one byte for byte.

Each ECO alone
--------------

``make signoff-eco`` shares its step folder with ``make signoff``, so its steps were run one
by one beside the release run, in the same clone, with the same commands
(2026-12-27-eco-alone-2):

- ECO 2: its bank views, its patched tree's netlists, its top stage on A's closure
  (``ECO_THREADS=8``; 104 cells added, 0 routing markers), and the sign-off of its bank
  (**SIGNOFF PASS**, 29 checks; setup +44.09 ps, hold +4.39 ps) and of its top on A
  (**SIGNOFF PASS**, 30 checks; setup +28.82 ps, hold +4.63 ps). All of these are estimates.
- ECO 1: its patched tree's netlist and the sign-off of its bank (**SIGNOFF PASS**, 29
  checks; setup +43.87 ps, hold +4.25 ps, estimates).

``make signoff-eco SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` then ran whole at 6b90cbf in the
same clone, after the release run (2026-12-27-release-14-eco, 11:40 to 12:58 UTC). All 10
steps passed. ECO 2's top stage was kept by the stamp that the steps above wrote. The
sorter's sign-off and the three ECO sign-off runs ran again, with the same verdicts and
figures, and ``runs/signoff.csv`` came out byte for byte the same. Its summary is at the
end of ``runs/reports/fifteenth-pass-release-14.txt``.

Estimates
---------

The bank's three SRAM macros have only a typical Liberty view (operating condition
``tt_1.0_25.0``), which the flow and sign-off read at every corner with late and early cell
delay derates of 1.10 and 0.90. The top is timed, and its IR drop solved, on the partitions'
Liberty models and abstracts. The figures that rest on those views are estimates: the
bank's and the top's setup and hold, flat timing, and the top's IR drop and the IR sum, in
both revisions. The sorter has no macro, and its figures are not estimates.

What it decides
---------------

Release 1.1 is commit 6b90cbf with this run. Both revisions got SIGNOFF PASS at every level,
each ECO alone passed, the project's own checks passed, and signoff/pending is empty. The
commits after 6b90cbf change records and documents only. The README names the release.

Against release 1.0
-------------------

- The ring node is the new one. The ring run of the top-level testbench has 16 cases for
  a request for this node while an access is pending, which fail on release 1.0's node.
- The top was built again from synthesis. Its closure stage moves a chain end, puts
  repeaters in the strips, gives bank 3's and the sorter's clock pins a buffer each, moves
  clock points, speeds up input ends for setup as sign-off reads them, and routes the whole
  top again from its guides (runs/fourteenth-pass.rst).
- ECO 2's top stage makes the drop count's adder gates SLVT and routes the whole top again
  from its guides (runs/fifteenth-pass.rst).
- Thinner margins than release 1.0: A's top setup +24.02 ps (+52.02) and hold +3.70 ps
  (+13.42); B's top setup +28.82 ps (+34.01) and hold +4.63 ps (+8.71). All of these are
  estimates.
