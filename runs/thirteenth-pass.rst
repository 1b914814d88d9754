Thirteenth pass: CI's target check mended; the new top routes, not yet signed off
==================================================================================

The twelfth pass left the new top (the ring node of commit 3ce0e39) unclosed: its closure
stage stalled in detailed routing. The last stop's CI run also failed. This pass mended
the target check that CI runs, changed how the closure and the two top ECO stages route,
made the clock ECO move early port registers too, and ran the sign-off of both revisions
twice. Neither run reached a verdict on the new top. No design file, flow stage before the closure, constraint or locked limit changed.
Figures name their run in ``runs/runs.csv``.

CI: the target check took a second stage for a first one
--------------------------------------------------------

CI (``make test`` on a clean checkout of 4086178, 1,579 s) failed in ``test-targets`` on
the top that it places on the partitions' placed views::

    FAIL scan: chain 12 ends on a synchronizer's first stage, u_bridge_core.u_request_sync.stage\[0\]\[1\]$_SDFF_PP0_

The chain stitch (``flow/scripts/scan_stitch.tcl``) decides from the netlist which flops may
end a chain. It found that ``stage[0][1]`` has only core-clock flops in its fan-in, and so
it put it at the end, rightly. The netlist names ``oit_sync``'s flop of stage *i*, bit *b*,
``stage[b][i]``: ``stage[0][1]`` is the second stage. The check
(``scripts/check_targets.py``) took every ``stage[0]...`` for a first stage. Only the new
top's chain order brought such a flop to an end. The check now matches ``stage[b][0]``
(commit 4fb370e).

``test-targets`` also builds a bad top now (``tests/faults/bad_chain_end.py``). That top
moves the request synchronizer's first stage to the end of chain 12, and the check must
fail on it. On the placed top of the routed start, the check passes on the real top and
fails on the bad one::

    FAIL scan: chain 12 ends on a synchronizer's first stage, u_bridge_core.u_request_sync.stage\[0\]\[0\]$_SDFF_PP0_

The fault script follows the chain through buffers (commit 5e3e755). At placement, a repair
buffer can stand on the chain net.

The closure's route
-------------------

The closure stage ran ``detailed_route`` on the whole edited top. On a routed database, that
routes every net again from its guides. To see where it went wrong, the closure's edits were
written before routing, and the router was run on them in a scratch session, cut after two
iterations (probe p1, 20:12 UTC). Iteration 0 left 1,547 markers. Iteration 1 then stopped
on DRT-1231 at the same pin as the first closure (``u_request_sync.stage[0][0]/SI``), at 60%
with 253 markers. No edit had touched that pin or its neighbours: the cells within 2 um of
it stand as in the routed start. The cause of the stall on clock root nets against the
rails was not found.

ECO 2's bank stage already had a route that holds every wire that the edits did not touch
(``eco/hold_route.py``, ninth pass). It was run on the closure's edits (closure-3, 20:13
UTC). Its markers went 1,716, 201, 68, then 4, and stayed at 4 through the 13th iteration.
It was stopped there, so its report of those four was not written. Held wires cannot give
way. On M1 and M2, wires of 113 held nets lay over the 62 new cells, where the cells' pins
need their access vias. Four markers that no iteration removes fit that reading. It was
not confirmed marker by marker.

Commit c202e66 changes the held route and gives it to the closure:

- With ``ECO_FREE_OVER_NEW = 1``, a net whose wires on M1 or M2, or whose vias onto them,
  lie over a new cell loses its wires and is routed with the changed nets. A new cell is one
  whose every signal pin is on a net to route.
- The copy of a routed wire into the edited database now carries a path's non-default rule.
  Before, it stopped on one, and the closure reroutes clock nets, which have such rules. A
  scratch copy of three clock nets gave equal shapes and the same rules (58, 35 and 13).
- The scratch session's router ran on one thread. ``openroad.set_thread_count`` before the
  design existed did not reach it, so ECO 2's bank stage, which the ninth pass reports as
  "10 minutes at four threads", in fact routed on one. The session now sets the thread
  count once the design exists.
- ``ECO_HOLD_LEFS`` names a partition's new abstract for the scratch session, in place of
  A's. B's and ECO 2's top stages give the bank a new pin, ``sts_drop``.

On the closure's edits as they then were (scratch run h2), 63 new cells freed 102 nets.
The route took 225 nets to 0 markers in four iterations, in about six minutes at eight
threads, and the copy was written. The closure and B's and ECO 2's top stages now set the
held route (``eco/closure.mk``, ``eco/b/Makefile.mk``, ``eco/eco2/Makefile.mk``).

Early port registers
--------------------

The clock ECO moved only port registers that were late of the mean. On the new top, its own
figures left port registers up to 51.8 ps before the mean at SS after its moves, against
sign-off's limit of 50 ps (5% of the period). The earliest is ``u_request_sync.stage[0][1]``.
It is now the end of chain 12, so it is a port register (``scan_out[12]``). The other early
ones are the reset synchronizers' flops. Port registers more than 45 ps early
(``early_reach``) now move alone onto a later tap of the same tree, as a slow clock pin does
(commit 5eaf36f). Since 348 port registers are more than 30 ps early, only those within
5 ps of the limit move.

A first run: three sign-off checks failed
-----------------------------------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` ran in the clean clone at 5eaf36f
(2026-12-26-release-9, from 21:29 UTC). The partition flows and the top's flow were kept by
their stamps. The closure ran with the held route: 57 strip repeaters, then 9 clock moves
(7 of them early registers) with 23 clock buffers and delay cells. It freed 127 nets over
82 new cells and routed 280 nets to 0 markers in six iterations. The bank and the sorter
got SIGNOFF PASS. The top's clocks check passed, so the early registers' moves held. The
top's run failed three checks, and the run was stopped at 22:47 UTC while its DRC still
ran:

- **crossings**: ``stage 2 of 3 (u_bridge_core.u_request_sync.stage[0][1]) must feed one
  flip-flop of its own clock and nothing else, and feeds scan_out[12]``. A chain may end on
  no synchronizer stage but the last. The stitch keeps only the first stage off a chain's
  end.
- **slack**: hold at FF, -8.45 ps, ``quad_depth[5]`` to ``u_input.g_near[0].entry[37]/D``;
  22 of 4,933 ends of quad input paths missed. Sign-off counts the input delays from the
  register nearest the mean of the closed top (``at_mean_arrival``), here
  ``u_input.g_near[3].entry[30]``, whose FF arrival is 325.6 ps. The flow's constraints keep
  the register that stood nearest the mean at the route step, ``u_pixel_out.second_valid``.
  In the flow's own view the same ends read +3.4 ps before the closure and -4.35 ps after it.
- **routing**: 46 markers, corner spacing on M2 to M4 and end-of-line spacing on M4. An
  example is ``delaynet_7_core_clk``, a held wire, against ``strip_repeater_net_506630``, a
  new one; not every pair was read. The held route's scratch session sees held wires as
  special wires and did not flag them. The router's checker (``drt::check_drc``)
  on the whole closed top found 127 markers. On the routed start, which the flow had routed
  to 0 and whose like sign-off passed in release 1.0, it found 81.

Commit 94db189 answers each of them:

- ``flow/scripts/chain_end.tcl``, now the closure's first script, finds each of the level's
  chains that ends on a synchronizer stage before the last. It swaps that stage with the
  flop before it on the chain: each takes the other's scan input, and the buffers stay where
  they are. On the new top, chain 12 now ends on ``u_bridge_core.read_data[4]``. The clock
  ECO then moves that flop, as an early port register, by +44 ps. The stitch's own rule
  stays as it is: a change there would place the top again.
- The clock ECO reads the hold of every input path at FF before its moves. Each end under
  25 ps there (``input_hold_margin``) gets HB4xp67 cells, as the ends that its moves cut do,
  where setup at SS keeps 40 ps. In a dry run on the new top, 57 ends were under 25 ps; their
  setup slack at SS was 259 to 272 ps before the cell.
- With ``ECO_CHECK_ROUTE = 1``, the ECO stage checks the held route's result with the
  router's checker (``eco/check_route.tcl``, 3.5 to 5 minutes and about 20 GB on the top). A
  held net in a marker beside a net that the route made is then routed too, and the route
  starts again from the edited design, at most four rounds. Markers among held nets alone
  are counted and left, since the routed start has them too. The closure, B's top and
  ECO 2's top set it.

The second run: the held route does not settle
----------------------------------------------

``make signoff`` ran again in the same clone at 94db189 (2026-12-26-release-10, from 22:47
UTC). The bank and the sorter got SIGNOFF PASS with the figures of release-8. The closure
made its edits: chain 12 now ends on ``read_data[4]``, 57 strip repeaters, 57 input ends
under 25 ps, and 9 clock moves with 78 clock buffers and delay cells. 138 new cells freed
225 nets. The held route then ran four rounds, each routing to 0 markers in its scratch
session, and each followed by the check:

===== ================ ========================= =============================
Round Markers in check With a net that it routed Held nets in them, routed next
===== ================ ========================= =============================
1     168              92 (5 among routed alone)  62
2     157              84 (20)                    50
3     131              58 (15)                    35
4     151              78 (23)                    40
===== ================ ========================= =============================

Most are end-of-line keep-out (LEF58) and corner spacing on M3 and M4. Each round frees
the held nets beside the new wires, and their new wires then break the same rules against
the next held wires. The stage stopped as it must::

    [ERROR FLW-1002] after 4 rounds the held route still leaves 78 markers with its nets

The run was stopped at 23:49 UTC. Every top step after the closure was left unrun, since
each needs the closed top.

A last probe tested whether the fill and decap cells stall the whole-top route. The flow
routes before it places them, and a decap cell has M1 shapes of its own. The probe removed
105,105 fill and decap cells from the closure's edits and routed the whole top (probe p2).
Iteration 0 left 1,801 markers, against 1,547 with the cells, and iteration 1 stood at
1,379 at 40%, against 253 at 60% with them. So that is not the cure, and the probe was
stopped.

Routing from the guides alone
-----------------------------

The sign-off tool's closing notes give one more cure for an ECO route on a routed block:
destroy every wire and keep the guides. A probe did that on the closure's edits
(2026-12-26-closure-probe-3, 94db189's scripts, 12 threads). It destroyed the wires of
10,666 signal nets and ran the router with the flow's settings. The markers went 3,139,
366, 187, 7 and 0 in five iterations, in about 17 minutes. The flow's own route of this top
went 2,880, 336, 128, 4, 1, 1 and 0. Started from the routed wires, the same route had
stalled. Why the start from routed wires stalls was not found.

Commit 8d810f1 gives the ECO stage ``ECO_REROUTE_ALL = 1``, which does the same, and the
closure now sets it in place of the held route. B's and ECO 2's top stages keep the held
route with its check (``ECO_HOLD_WIRES``, ``ECO_CHECK_ROUTE``), which has not run on this
top. ``make top-closure`` then ran in the clone at 8d810f1 (2026-12-26-closure-11). It made
the same edits as release-10 and destroyed the wires of 10,666 nets. The route went 3,139,
366, 187, 7 and 0 markers, the same as the probe. The final report and GDS followed; the
stage took about 25 minutes at eight threads.

On that top, from 00:47 UTC:

- ``make targets-final`` passed: floorplan, scan, cells and wiring.
- ``make scan-shift`` failed on chain 12 alone::

      chain 12 core_clk length 1754 as sent buffers 1270 inverters 0 FAIL trace: u_bridge_core.read_data\[4\]$_SDFFCE_PN0P_/SI is driven from pin u_bridge_core.u_request_sync.stage\[0\]\[1\]$_SDFF_PP0_/QN, not from pin u_bridge_core.read_data\[0\]$_SDFFCE_PN0P_/QN

  The check follows the chain list that the stitch wrote at placement. ``chain_end.tcl``
  swaps two flops on the chain and does not write a new list, so the new order of chain 12
  has not been shift-simulated.
- ``signoff run signoff/oit_resolver.toml -j 14 --record`` (2026-12-26-closure-11-signoff,
  00:47 to 01:21 UTC) gave ``SIGNOFF FAIL oit_resolver (not signed off): 28 passed;
  failed: slack``. It passed crossings, clocks, routing, DRC, LVS, IR, levels and goals
  (runs/reports/thirteenth-pass-closure-11.txt). Hold is +1.54 ps (estimate). The one
  failure is one end: The check was setup at SS, -1.25 ps, ``quad_depth[10]``
  to ``u_input.g_near[0].entry[42]/D``, 1 of 4,935 ends. Sign-off's reference register for
  the port delays is now ``u_bridge_core.read_data[4]``, at 583.9 ps. That is the flop that
  ``chain_end.tcl`` made a port register and the clock ECO moved to the mean. The path
  carries two delay cells from the flow's hold repair (140 and 170 ps at SS), and none
  from the closure. There was no time left in the session for a new closure and sign-off.

CI at 5eaf36f
-------------

``.ci/run`` ran on a clean clone of 5eaf36f with an empty ``HOME``, at low priority beside
the sign-off run (2026-12-26-ci-1, about 47 minutes). It printed ``test: 5 passed, 0
failed``. Its target check passed on all three placed levels, and it failed on the bad bank
and on the bad top, as it must. The commits after 5eaf36f change the closure's scripts,
which CI does not run, plus the records and the README.

What is open
------------

- **Neither revision's new top is signed off.** A's closure routes clean from the guides
  alone. Its sign-off passed 28 checks and missed setup by 1.25 ps on one quad input end, and the scan shift
  check reads the stitch's chain list, which ``chain_end.tcl`` does not update. Next steps:
  - have ``chain_end.tcl`` write the closed top's chain list, and the scan shift read it;
  - give the input ends' hold and setup one reference: the closure's delay cells and the
    flow's own ones are sized against different reference registers. One end now misses
    setup where sign-off's reference is the moved chain end;
  - B's and ECO 2's top stages on the new closure.
- Why a route that starts from the routed wires stalls was not found. Missing guides are
  not the cause: the routed start and the closure's edits hold guides for every signal net
  but one (10,862 of 10,863 after the edits). The held route leaves markers against held
  wires, which its scratch session does not see.
- A's top sign-off, its own checks, B's top stage (now on the held route, never run on this
  top) and everything after it were not run. ``make signoff-eco`` was not run.
- The chain stitch still lets a chain end on a synchronizer stage that is not the first.
  The closure's ``chain_end.tcl`` mends the top's one case. Mending the stitch would place
  the top again.
- The flow's constraints count input and output delays from the register that stood
  nearest the mean at the route step (``u_pixel_out.second_valid``, on a far buffer of the
  tree, which no move touched). After the closure, the quad input ends read about 7.8 ps
  less hold in the flow's own view; why was not traced. Sign-off picks the register nearest
  the mean of the closed top. This difference was not resolved; the closure's input hold
  cells allow for it.
- The README's tables stay those of release 1.0, and ``runs/signoff.csv`` is not renewed.
