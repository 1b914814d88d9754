Release 1.0: one whole ``make signoff`` of both revisions at one commit
=======================================================================

The eleventh pass signed off every level of revision A and of revision B from a clean
checkout, but in two invocations at two commits: f3fcffa for A and B's bank
(2026-12-25-release-6), and 792e67d for B's top and the steps after it
(2026-12-26-release-6b). The release is one whole run at one commit. This record is that
run, 2026-12-26-release-7. Its figures are in ``runs/runs.csv`` and ``runs/signoff.csv``,
and its summary and verdict lines are in ``runs/reports/release-1.0-summary.txt``.

The run
-------

- Command: ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` at commit e69e723.
- Where: the clean clone of 2026-12-25-release-1, whose build folder started empty in that
  run, pulled to e69e723 with no change in its working tree.
- When: from 03:29 to 06:52 UTC on 2026-12-26, wall time 3 h 22 min.
- Kept by content stamps: every flow stage of A was kept, through the top's final stage
  and its closure stage, since no input of those stages had changed since release-6.
- Run again: the partitions' views were written again. ECO 1's, ECO 2's and B's bank
  stages and B's top stage ran again, since commit 792e67d changed ECO 2's top script and
  their stamps hash eco/, flow/, scripts/, rtl/ and sim/. Every sign-off run and every
  check of the project's own also ran again.

All 23 steps passed, and make ended with "signoff: every step passed".

================================  =========================================================
Step                              Result in 2026-12-26-release-7
================================  =========================================================
oit_bank                          SIGNOFF PASS, 28 checks; setup +44.54 ps, hold +4.57 ps
                                  (estimates)
oit_sort                          SIGNOFF PASS, 27 checks; setup +1.98 ps, hold +5.30 ps
oit_resolver                      SIGNOFF PASS, 29 checks; setup +52.02 ps, hold +13.42 ps,
                                  IR 1.89% (estimates); port skew 42.2 ps at SS, clock pin
                                  slew 45.6 ps at TT
scan-shift, four-state            PASS (the top with 14 chains)
flat-timing                       PASS, 0 endpoints below zero; least hold +2.7 ps
                                  (estimates)
targets-final, clock-report       PASS (channels 11.90 to 11.99 um; skew 246.3 ps recorded)
ir-sum                            PASS, at most 2.56% (16.12 mV at bank 3; estimate)
handoff-a                         PASS
eco1-oit_bank, eco2-oit_bank      PASS; 42 and 3 cells added, 0 routing markers
b-oit_bank, b-bank-views, b-synth PASS; 45 cells added, 5 removed, 0 routing markers
b-oit_resolver                    PASS; 104 cells added, 0 routing markers
b-signoff-oit_bank                SIGNOFF PASS, 29 checks; setup +44.49 ps, hold +4.44 ps
                                  (estimates)
b-signoff-oit_resolver            SIGNOFF PASS, 30 checks with frozen; setup +34.01 ps,
                                  hold +8.71 ps, IR 1.86% (estimates); port skew 41.5 ps
b-scan-shift, b-flat-timing       PASS; B's least flat hold +2.3 ps (estimate)
eco-count, eco-count-fault        PASS (at most 104 of 300 cells a partition); the fault
                                  check failed the bad input, as it must
handoff-b                         PASS
================================  =========================================================

Estimates
---------

The bank's three SRAM macros have only a typical Liberty view (operating condition
``tt_1.0_25.0``), which the flow and sign-off read at every corner with late and early cell
delay derates of 1.10 and 0.90 (the bank's constraints). The top is timed, and its IR drop solved, on the partitions' Liberty models
and abstracts. The figures that rest on those views are estimates: the bank's and the top's
setup and hold, flat timing, and the top's IR drop and the IR sum, in both revisions. The
sorter has no macro, and its figures are not estimates.

Against the records before it
-----------------------------

The run's figures were compared with the README's target tables and with the figures of
release-6 and release-6b. Every figure that those tables name is equal. The
``runs/signoff.csv`` that the run wrote with ``--record`` is byte for byte the committed
one (``git status`` in the clone showed no change). The ECO stages that ran again gave the
same cell counts and the same slacks as before. They run at a pinned thread count, so
this was expected.

What it decides
---------------

Release 1.0 is commit e69e723 with this run. Both revisions got SIGNOFF PASS at every
level, the project's own checks passed, and signoff/pending is empty. The README names
the release.

Found in this run
-----------------

The run's step log (``build/signoff-steps/make.log``) held only its last lines at the end,
and the step logs of the sign-off runs were empty. The verdict of each sign-off step passed
its line through ``tee /dev/stderr``. That reopened the step log with truncation each time
a sign-off run ended, and the step's own redirection bound only to the verdict's last
command. The verdicts were not touched: each step's PASS or FAIL comes from its status file,
and each sign-off run's own log lies beside its folder. The summary and the figures above
come from those files. Commit d37e4d4, after the release commit, sends each step's commands
to its log as a group, and the verdict now appends. It was tried with a stub ``signoff``:
the old rule lost the log's earlier lines and the new one keeps them. It does not change
what any step runs or decides.

Not in this run
---------------

- ECO 1 alone and ECO 2 alone on A's bank are not steps of ``make signoff``. They have
  steps of their own (``make signoff-eco``), which passed on this clone at 7456cae
  (2026-12-26-release-6-eco). The ECO bank stages that they read are the same by content
  as this run's.
- ECO 2 alone on A's top had no step. Commit 22a9214 adds it to ``make signoff-eco``
  (ECO 2's bank views, its top stage on A's closure, its netlist from the patched tree and
  its sign-off). That set ran in the same clone after the release run
  (2026-12-26-release-7-eco, 1 h 33 min, all 10 steps PASS). ECO 2's top on A got
  **SIGNOFF PASS** (30 checks, frozen included; setup +33.34 ps, hold +8.71 ps). ECO 1's and
  ECO 2's banks passed again with the same figures. The excerpt is
  ``runs/reports/release-1.0-eco-summary.txt``.
- The flow stages of A came from their stamps, not from a build run in this invocation.
  They were built in this clone from an empty folder, from 2026-12-25-release-1 on. Each
  stage ran again wherever the content of its inputs changed after that, the top's closure
  last in 2026-12-25-release-6.
