Twelfth pass: the ring node's busy answer, and a new top
=========================================================

A request for ``ID`` that reached the ring node while a core register access was pending,
or while that access's response waited behind forwarded frames, got a normal response. The
specification's Configuration ring section asks for the error response to every request
for the node in that time. The node decided the answer to a request that starts no bridge
access from its address alone (``answer_error = !id_access``). Commit 3ce0e39 adds
``pending`` and ``response_waiting`` to it. The data were right and nothing was lost, but a
ring master that uses the rule to learn that its own time-out overlapped an access was
misled.

The test
--------

The ring run of the top-level testbench (``+test=ring``) gained 16 cases: reads and writes
of ``ID`` one to five ring cycles after a read of ``CTRL``, and six to eight cycles after
it with frames for other nodes keeping the ``CTRL`` response waiting. Each case checks
the exact error frame within three cycles, the ``CTRL`` read's data, the slot in which
that response leaves, and the number of forwarded frames. On the ring node before the
change all 16 failed, at W = 16 and at W = 8 (W = 8 by hand, as in
``runs/width-8-bench.rst``)::

    BENCH FAIL the read of ID in cycle 1 after a read of CTRL got 20004f495401, expected the error response 600000000000
    BENCH FAIL the read of ID in cycle 6 after a read of CTRL, its response waiting got 20004f495401, expected the error response 600000000000
    BENCH FAIL the write of ID in cycle 1 after a read of CTRL got 30005a5a0001, expected the error response 700000000000

With the change the run passes at both widths, as do the other ten runs of the design
file. Both ECO patches still apply exactly, and revision B's tree passes the ring run. The
top's function checks (lock, design, bench, coverage, mutants) passed
(2026-12-26-ring-function-1).

The new top
-----------

The change is in the top's ring node, so the top of both revisions was run again from
synthesis rather than patched. The machine's build folder was empty at the start of this
session, so every level was built again, in a clean clone at 3ce0e39:

- The bank and the sorter: ``make -j2 bank-final sort-final`` from 14:22 UTC, to GDS in
  65 minutes (bank) and about two hours (sorter). ECO 1's, ECO 2's and B's bank stages
  then ran one after another (0 routing markers each).
- ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` from 16:25 UTC
  (2026-12-26-release-8), with those stages kept by their stamps. It built the partitions'
  views and the new top from synthesis to GDS (detailed route 1 h 22 min). The top's
  closure stage then stopped in its detailed route::

      [INFO FLW-0989] 57 repeaters added, 114 nets to route, 342 fill and decap cells removed and the gaps filled again
      [INFO FLW-0965] 2 clock moves, 5 clock buffers and delay cells added, 10 nets to route, 123 fill and decap cells removed and the gaps filled again
      [ERROR DRT-1231] Pin u_bridge_core.u_request_sync.stage\[0\]\[0\]$_SDFF_PP0_/SI does not have access point

  No edit had touched that pin or its net. The run ended after 1 h 59 min with 12 steps
  NOT RUN: A's top sign-off and every check that reads the closed top, and B's top stage
  with everything after it.

============================== ========================= =========================
Step                           2026-12-26-release-8      release 1.0 (release-7)
============================== ========================= =========================
oit_bank                       PASS, +44.10 / +4.39 ps   PASS, +44.54 / +4.57 ps
oit_sort                       PASS, +3.42 / +5.35 ps    PASS, +1.98 / +5.30 ps
b-signoff-oit_bank             PASS, +43.82 / +4.28 ps   PASS, +44.49 / +4.44 ps
four-state, eco-count-fault    PASS                      PASS
ECO 1, ECO 2, B bank stages    PASS, 0 markers           PASS, 0 markers
top closure                    stopped (DRT-1231)        passed
the other 12 steps             NOT RUN                   PASS
============================== ========================= =========================

Setup is at SS and hold at the worst corner. The bank's and B's bank figures are
estimates: they rest on the SRAM macros' typical view with derates. Both partitions come
out a little different from release 1.0's, although no input of theirs changed. The
sorter's figures equal those of the working build before the release, not those of the
release's clean clone. The sorter's flow is known not to repeat exactly (ninth pass), and
this machine's build started empty.

Commit c47a166 makes the ECO stage catch DRT-1231. It reads the pin from the router's
output, destroys the wires of the pin's net (its guides stay) and routes again, at most
four times. The closing notes of the sign-off tool give the same cure for this error on
ECO routes. ``make top-closure`` then ran again on the same top:

::

    [WARNING FLW-0972] no access point on u_bridge_core.u_request_sync.stage\[0\]\[0\]$_SDFF_PP0_/SI: the wires of net4182 go, and the route starts again
    [INFO DRT-0199]   Number of violations = 1800.
    [INFO DRT-0199]   Number of violations = 509.
    ...
    [INFO DRT-0199]   Number of violations = 253.      (64th optimization iteration)
    [INFO FLW-0970] 253 routing markers after the ECO
    [ERROR FLW-0971] the ECO's routing left 253 markers

The pin was freed and the route got past it. It then stalled at 253 markers
(``runs/reports/twelfth-pass-closure.txt``):

- 247 are metal spacing on M1 and M2, between clock nets and the VDD and VSS rails. 97 of
  them are on ``clknet_0_u_pixel_out.second_clk``, and most of the rest are on other clock
  root nets (``clknet_0_*``). Whether their non-default rule is the cause was not checked.
- 6 are shorts on M2 to M4. Four of them lie in the south strip, where the strip repeaters
  stand.

The first try had stood at 256 after its second iteration, so it was likely heading the
same way before DRT-1231 stopped it. The previous top's closures routed to 0 markers with
the same scripts. This top's closure adds 57 strip repeaters in place of 46, and makes
2 clock moves in place of 7. Why its route stalls on clock nets against the rails was not
found, since the session's time ran out. The catch of commit c47a166 stays, because it did
free the pin. Whether it is needed once the stall is cured is not known.

What was not done
-----------------

- Neither revision's new top is closed or signed off. The run's remaining steps were not
  run: A's top sign-off, scan shift, flat timing, routed targets, the clock report, the IR
  sum and A's hand-off, B's top stage with its sign-off, scan shift, flat timing and
  hand-off, and the ECO count.
- ``make signoff-eco`` (ECO 2 alone on A's new top) was not run.
- The README's target tables stay those of release 1.0, whose tops hold the old ring node.
- ``runs/signoff.csv`` was not renewed. The clone's run rewrote the bank's, the sorter's
  and B's bank's rows, but no top passed, so the file stays as committed.

