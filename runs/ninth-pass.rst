Ninth pass: ECO 2 on A signed off at both levels; the clean run's top needs its own clock ECO
=============================================================================================

This pass changed no design file, no flow stage of revision A and no constraint of A or B.
It gave the ECO stage a route that holds every wire that the edits did not touch, and used
it for ECO 2's bank. It ran ECO 2's whole sign-off on revision A at both of its levels, and
lowered the priority of CI's function checks. It also took the clean sign-off run on to the
top's closure stage, which stopped there. Figures name their run in ``runs/runs.csv``.

ECO 2's bank: a route that holds the other wires
------------------------------------------------

The eighth pass left ECO 2's bank configuration failing its frozen layers, M6 and V5. The
ECO stage's ``detailed_route`` routed the whole bank again from its guides. That moved the
M5-M6 vias of 23 clock nets of the gather, even with no edit at all
(2026-12-25-eco2-probe-2).

With ``ECO_HOLD_WIRES = 1``, the ECO stage (``eco/eco_stage.tcl``) now hands the edited
design to ``eco/hold_route.py``, which works in three steps:

1. It reads the edited design from its DEF in a scratch session. Every net that has wires
   becomes a special net, and each segment, patch and via of its wire becomes a special
   wire shape. The router keeps special wiring as it is.
2. It routes the nets left without wires, which are the nets whose pins the edits changed.
   It runs global route, then detailed route with the flow's settings, and fails on any
   routing marker.
3. It copies each routed net's wire, path by path, into the edited database, which was
   never routed. It fails unless the copy's shapes equal the route's. The other nets'
   wiring in that database is the start's.

With ``ECO_HOLD_FAULT = 1`` the copy moves every point by one database unit. A run of ECO 2's
bank stage so (2026-12-25-eco2-bank-hold-fault-1) stopped as it must::

    [ERROR FLW-0986] hold route: sts_drop: the copied wire has 6 shapes against 7 routed, or they differ

The decoder's ``getRect`` has no Python binding, so the script reads each patch from the
wire's own entries (the first attempt stopped on a ``TypeError`` there). The shape check
after each copy would show a patch read wrongly.

Only ECO 2's bank stage sets the option (``eco/eco2/Makefile.mk``), because only its
configuration holds layers. In 2026-12-25-eco2-bank-hold-1 the stage held 9,687 nets. It
routed the 7 nets whose pins changed (the clock leaf, a scan enable branch, the chain net,
the drop event and the strobe's three nets) with 0 markers, in 10 minutes; the stage asked for four threads, but its router ran on one (thirteenth pass).
The bank's own sign-off run (2026-12-25-eco2-bank-signoff-2, ``--record``) then passed,
frozen layers included::

    PASS  frozen       8 of 8 items passed
    SIGNOFF PASS oit_bank-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================== ============================== ==============================
ECO 2's bank on A              2026-12-25-eco2-bank-signoff-1 2026-12-25-eco2-bank-signoff-2
============================== ============================== ==============================
ECO stage's route              whole bank again               7 changed nets, others held
frozen                         6 of 8 (M6 and V5: 23 changes) 8 of 8
setup, hold at SS/FF           +44.3 ps, +4.26 ps             +44.42 ps, +4.57 ps
record                         no row                         16 figures recorded
verdict                        SIGNOFF FAIL                   SIGNOFF PASS
============================== ============================== ==============================

ECO 2's top on A, whole sign-off
--------------------------------

In this pass the top's ECO stage was run again on A's closure top, with the new bank's views
(2026-12-25-eco2-top-2). It added 104 cells (14 flops, 9 repeaters, 1 tap buffer), moved
none, routed 138 nets and left 0 markers, in 69 minutes at low priority. Its whole sign-off
run (2026-12-25-eco2-top-signoff-1, 71 minutes at low priority) passed::

    SIGNOFF PASS oit_resolver: 30 passed; not applicable: antenna, rebuilt, faults, record

It read setup +15.98 ps, hold +13.9 ps, and DROP_COUNT 4,095 in both tests. The
configuration had no ``name`` of its own, so its ``--record`` wrote its figures over
revision A's top's rows in ``runs/signoff.csv``. Those rows were restored from the commit
before, and the configuration is now named ``oit_resolver-eco2`` (commit a6a79d7). The run
with the name was made again to record its own rows (2026-12-25-eco2-top-signoff-2):
SIGNOFF PASS oit_resolver-eco2, 30 checks, the same figures.

The clean run
-------------

The resumed run (2026-12-25-release-2, commit 4c78048 in the clone) ran the steps of
``make signoff`` four at a time. Make chose the bank's and the sorter's sign-off runs and
ECO 1's and ECO 2's bank stages first, which left the top's flow, the longest path, waiting
behind them. The sign-off runs are made again in the invocation that ends the clean run, so
this one was stopped after eight minutes. Only the stamped stages were then built, in this
order:

- ``make top-final`` alone: the top's detailed route took from 10:51 to 13:59 (four rounds,
  with the antenna repairs between them), and its GDS was written at 14:09;
- ECO 1's bank, B's bank, B's bank views and ECO 2's bank (held-wire route) at commit
  82bd32f, one after another at four threads: all passed, 0 routing markers each.

The closure stage then stopped at once::

    [INFO FLW-0989] 46 repeaters added, 92 nets to route, 261 fill and decap cells removed and the gaps filled again
    [ERROR FLW-0951] no instance for clkbuf_far_63672/A

The closure's clock ECO (``flow/scripts/clock_eco.tcl``) names the tree buffers and taps of
the working build's top, and the clean run's top is not that top. A comparison of the two
routed tops (6_final, before closure) gives these counts:

- 9,054 logic and tree cells in the working top and 9,189 in the clean one;
- 8,324 cell names in common, of which 516 have the same master and place;
- ``delaybuf_9_core_clk``, the first move's tap, stands 145 um away.

The cause is the sorter. Its floorplan, placement and tree databases are byte for byte the
same in both builds. Its global-route databases differ as files, but a comparison of their
contents found them the same: instances, places, connections, route guides (455,169) and
the pins' preferred access points. The route stage's log is also the same, line for line,
through the first detailed route (0 violations) and the flow's routed repair
(``flow/scripts/route_eco.tcl``, the same moves). The builds part at that repair's
incremental global route, which gave 473,386 guides in the working build and 473,367 in the
clean one. From there the second detailed route, the sorter's wires, its timing views, and
the top built on them all differ. The bank's databases are the same at every stage. Why
that incremental global route differs was not found in this pass.

Revision A's sign-off check groups for timing, run on the clean top before any closure
(``--only timing -D final=6_final``, 2026-12-25-clean-top-timing-1), give this::

    PASS  slack        39 of 39 items passed     (setup +51.99 ps, hold +14.41 ps)
    FAIL  electrical   slew/func/SS: 21 pins over; worst _2850_/A 0.4084 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/core_clk: 0.10223 ns (at most 0.05),
                       u_pixel_out.first_rgba[2]$_DFF_P_/CLK at 0.6319, mean 0.5296;
                       45 of 590 port registers over
                       slew/func/TT: 125.21 ps (at most 60), u_tile_seq.ctl_resolve[2]$_SDFF_PP0_/CLK

Most of the 45 late port registers are the pixel output registers behind the output
stage's second clock gate. All 32 bits of ``u_pixel_out.pix_rgba`` and the 10 of
``pix_index`` stand at 587.5 to 589.6 ps, against the mean of 529.6 ps and its bound of
579.6 ps. Besides these, ``first_rgba[2]`` (the head of a scan chain) is at 631.9 ps, and
``u_core_reset.resample_second_n[2]`` and ``u_pixel_out.second_valid`` are at 585.8 and
585.5 ps. These figures come from the run's SS clock pin arrivals (``sta.tsv``), sorted.

A read-only script outside the repository walked the clock paths of the late registers. It
used the flow's extraction and the mean of ``/opt/signoff/sdc.tcl``, and found 596 port
registers with a mean of 510.1 ps. In its walk, the second gate's clock input hangs on a far
buffer at 558 ps, which hangs on ``delaybuf_6_core_clk`` at 515 ps. The two east registers
hang, as in the working top, on far buffers beyond a wire buffer in the south strip. In the
working top, the late ones were those two east registers and ``first_rgba[10]``.

The working top needed the same two kinds of fixes, in fewer places: 18 slew misses and 3
late port registers. The strip repeaters find their nets in the database, and they built on
the clean top (46 repeaters). The clock moves and their hold cells are written out by name,
and do not build there. So ``make`` from a clean checkout does not rebuild a signed-off
top. The fix is a clock ECO that takes its moves from the database it runs on: the port
registers late at SS against the port registers' mean, the clock pins over the slew limit,
taps of the same tree at the right arrival near them, and hold cells for the scan paths
that the moves make short. It was not written in this pass, and revision A's top is not
signed off from a clean build.

The same probe was extended to propose moves (a dry run that builds nothing). It grouped
each port register later than the mean by more than 30 ps under its clock gate, if one
stands within three levels, or else under its leaf driver. For each group it wanted the
input earlier by the worst lateness less 20 ps. It then looked for an ungated tree buffer
within 80 um (144 candidates) that gives that arrival through one to three new stages,
taken as 28 ps each plus 0.5 ps/um of wire:

=================================== ====== ========== ==================================
Group (input at SS)                 late   worst      proposed tap, stages (predicted)
=================================== ====== ========== ==================================
output stage's second gate (558 ps) 42     589.6 ps   clkbuf_1_1_0_clknet_region_east, 3 (503 ps)
first gate (518 ps)                 1      631.9 ps   clkbuf_0_clknet_region_east, 1 (416 ps)
far buffer of resample_second_n[2]  1      585.8 ps   delaybuf_12_core_clk, 2 (536 ps)
far buffer of second_valid          1      585.5 ps   clkbuf_regs_0_core_clk, 1 (535 ps)
=================================== ====== ========== ==================================

The first gate's group has one late port register among its 42 sinks, and moving the gate
would make all 42 earlier. A register behind a gate must stay behind it, since the gate
holds its value. So that register can only take a new branch from the gate's own output,
as ``first_rgba[10]`` did in the working top. That output is at 562 ps here, so one stage
would give about 590 ps, still over the bound. Moving the gate, with the setup and hold
that this costs its 42 registers timed, is the other choice. These proposals have not been built or timed.
The hold cells that the moves may need on scan paths have not been worked out either.

The held-wire route was then tried on the clean top's closure, with the strip repeaters alone
and outside the repository (2026-12-25-closure-hold-1). If it had worked, each try of a
clock ECO would take minutes instead of the whole-top route's hour. The stage held 10,434
nets and gave the 92 changed nets to the router, which then read these counts::

    [INFO DRT-0199]   Number of violations = 1344.     (0th iteration)
        Completing 50% with 921 violations.          (1st iteration, 7.5 minutes in)

The bank's route had started from none. Those counts are against the bank's zero, with 92
short nets to route, and each iteration took about a quarter of an hour. The run was
therefore stopped, as not converging. What the violations are was not read: the router
writes its report only at the end. A likely cause is that shapes of the held nets break
rules once they are special wires, on the top's wider clock rules or on M7, but this is not
shown.

The clean sorter's own sign-off run (2026-12-25-clean-sort-signoff-1, in the clone, output
outside its build folder) passed::

    SIGNOFF PASS oit_sort: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its setup margin is +1.98 ps against the working sorter's +3.42 ps, and its hold +5.30 ps
against +5.35 ps. Its record check passed against the working sorter's recorded figures.
The margin is thin, and the next clean build may land on either side of it.

CI
--

The logs of a CI run of commit ef6bdb6, left on this machine, show where the time goes. The
three levels' function checks (bench, coverage and mutants) ran beside the flow, each using
every core, at the same priority. The sorter's synthesis, 262 s of CPU time (211 s of it in
ABC), then took 27 minutes of wall time at 16% of a core. Its floorplan took 4.5 minutes at
10%. The flow is the longer path: the sorter was placed 56 minutes after the start, and the
top's placement (25 minutes) came after that. The function checks now run at ``nice 10``,
and the two partitions' views for the top are written side by side (``make -j2
top-place``). No CI run with this change had been made when this was written. The CI at
the end of this session measures it.

The tool's notes
----------------

``signoff help closing`` was read again, as the tool's news asked. The trap on views (one
corner in each session, written from an SDC without a driving cell) was already followed
(``scripts/flow/write_views.tcl``). The held-wire route follows its note on ECOs that hold
other wires. There is no 'tool:' row in ``signoff/pending`` to try again.
