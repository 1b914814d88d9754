Tenth pass: a clock ECO that reads its own database, and the clean run's closure
================================================================================

The ninth pass left the clean run stopped at the top's closure stage: its clock ECO named
tree buffers of the working build's top, and the clean top is another database. This pass
rewrote that clock ECO (``flow/scripts/clock_eco.tcl``) so that it finds its moves in the
database it runs on, tried it on the clean top outside the repository until its
predictions matched the timer's estimate, and then ran ``make signoff`` again in the clean
clone. Figures name their run in ``runs/runs.csv``. No design file, no flow stage, no
constraint and no locked limit changed.

What the clock ECO does now
---------------------------

The port budgets count from the mean clock arrival of the top's core clock registers
(*Painswick-OIT resolver integration*, section Port budgets), and sign-off holds the
registers on port paths within 5% of the period of that mean at every corner. Sign-off's
mean, 529.6 ps at SS on the clean top before closure, is the mean over all 1,758 core
clock registers, which is also what the SDC's ``mean_clock_arrival`` gives. The ninth
pass's probe took the mean of the port registers alone (510.1 ps), which is not that
reference; the script uses the SDC's.

The script:

1. reads the latencies of every core clock register at SS and FF from the flow's
   extraction of the routed top, and their mean at each corner;
2. finds the port registers as the flow's step after the tree does, and those more than
   ``OIT_PORT_SKEW`` (30 ps) from the mean at some corner, and the register clock pins over
   60 ps of slew at SS;
3. for each such register, weighs the register alone and each point of its clock path up
   to its nearest clock gate (at most four cells up) below which every port register is
   late too, no partition is clocked and the latencies spread by no more than 30 ps. A
   point below a gate takes its tap inside that gate's branch, so gated registers stay
   gated; a gate or an ungated point takes an ungated buffer of the same clock. A register
   over the slew limit moves alone and keeps its arrival;
4. for each option picks the tap and number of new BUFx12 stages whose predicted arrival
   brings the port registers round the mean, and keeps the option that leaves them
   nearest it;
5. makes the moves, then measures them: the new nets estimated from their placement, every
   other net from the extraction again. It logs each move's predicted and estimated change,
   the port registers' worst distance from the mean at SS and FF, and any clock pin still
   over the slew limit;
6. reads the hold and setup slack of every path to and from the registers that moved,
   before and after the moves, and puts HB4xp67 cells before each end whose hold slack at
   FF the moves brought under 10 ps, where its setup slack keeps 40 ps after them.

Trials on the clean top
-----------------------

Each trial loaded the clean top's routed database (6_final, 2026-12-25-release-1) with
its extraction, ran the script, and timed the result with the new nets estimated from
their placement and every other net from the extraction. They ran outside the repository
and wrote no database. The scripts' versions are those of the commits named in
``runs/runs.csv`` or the working copy just before them.

- **Trial 1** stopped on three faults, each fixed before the next try:

  - the climb went up to ``clkbuf_region_east`` (701 registers) because no port register
    below it was in place. The rule now also asks that the latencies below a point spread
    by no more than the skew limit;
  - the ring clock's buffers were offered as taps for core clock registers. Taps are now
    of the same clock port;
  - the timer crashed (``Signal 11`` in ``sta::Properties::getProperty(sta::PathEnd*)``):
    a second ``find_timing_paths`` frees the paths of the first, and the script still held
    them. Each search is now read before the next.

- **Trial 2** stopped in legalization (``DPL-0036``): the middle stages of long chains
  stood on partitions, on the straight line from the tap. A stage that falls on a
  partition now goes 3 um out from its nearest side, into the channel or strip.

- **Trial 3** used the ninth pass's model of 28 ps a stage and 0.5 ps/um of wire. The
  moves overshot: the second gate's registers moved by -100 ps for -34 ps predicted, the
  first gate's by -172 ps for -90 ps. Scan hold then failed by up to 51.7 ps
  (``u_tile_seq.ctl_resolve[3]/SI``), because the hold step used the predicted shifts.
  The hold step now reads the timer before and after the moves instead.

- **Trials 4 and 5** (trial 5 is the script of commit e77ec3e, whose message says the late
  port registers land within 5 ps of the mean: that is the script's prediction; the
  estimate put them within 10 ps) fitted the model to the estimate: about 21 ps a stage and 0.1 ps/um
  (a BUFx12 drives 60 to 70 um of wire with little delay in the estimate). Trial 5's
  predictions came within 7 ps of the estimates for every move. It joined
  ``first_rgba[2]`` straight to its clock gate's output net, 24 um away, and that pin read
  79.2 ps of slew at SS, over the 60 ps that sign-off allows at TT.

- **Trial 6**, the committed script: a clock gate's output net always gets a new stage,
  placed beside the gate. The moves, as logged:

  ================================================ ======== =========== ===========
  Mover (registers, on ports)                      stages   predicted   estimated
  ================================================ ======== =========== ===========
  second clock gate of the pixel output (42, 42)   4        -59.2 ps    -56.3 ps
  ``first_rgba[2]`` (1, 1), from the first gate    1        -84.2 ps    -63.4 ps
  ``resample_second_n[2]`` (1, 1)                  2        -55.1 ps    -49.1 ps
  ``second_valid`` (1, 1)                          2        -55.6 ps    -48.7 ps
  ``north_valid[2]`` (slew, 85.9 ps)               2        -4.1 ps     -9.8 ps
  ``overflow_clear[2]`` (slew, 95.7 ps)            2        +3.0 ps     -2.6 ps
  ``ctl_resolve[2]`` (slew, 127.7 ps)              3        +0.6 ps     -1.5 ps
  ``g_near[3].entry[35]`` and ``[39]`` (slew)      1 each   +1.4 ps     +2.6 ps
  ================================================ ======== =========== ===========

  ======================================= ========================== ==========================
  Clean top, estimate                     before the moves           after (trial 6)
  ======================================= ========================== ==========================
  core clock mean at SS, FF               529.6 ps, 325.4 ps         528.1 ps, 324.4 ps
  the 45 late port registers at SS        +55.9 to +102.2 ps         -1.1 to +40.4 ps
  ``first_rgba[2]`` at SS, FF             +102.2 ps, +70.2 ps        +40.4 ps, +29.1 ps
  farthest port register at SS            +102.2 ps (late)           -42.6 ps (``credit_count[0][6]``, not moved)
  farthest port register at FF            +70.2 ps                   -33.7 ps (``near_valid[1]``, not moved)
  slowest register clock pin at SS        127.7 ps                   under 60 ps
  scan hold cells added                   \-                         3 (``overflow_clear[3]``, ``first_index[0]``, ``ctl_resolve[3]``)
  ======================================= ========================== ==========================

  The stage after the first gate is the one move whose estimate missed its prediction by
  more than 7 ps (21 ps): the gate drives the new stage's input, and the model has no term
  for a gate's weaker drive. Sign-off's bound is 50 ps from the mean. ``first_rgba[2]`` stays about 40 ps late: it
  is the head of scan chain 12 behind the first gate, whose output is at 562 ps, and one
  stage from there is the earliest gated point near it. The early port registers at
  -42.6 ps were there before the moves. Both leave under 10 ps of margin at SS, in the
  estimate; the routed result decides.

The clean run with the clock ECO (commit 7efe4ed)
-------------------------------------------------

``make signoff SIGNOFF_JOBS=4`` ran again in the clean clone (2026-12-25-release-3, commit
7efe4ed, from 17:15 UTC). The clone's build folder started empty in 2026-12-25-release-1;
every stage whose inputs had not changed since was kept by its content stamp, and the ECO
stages, whose stamps hash every script, ran again. The top's flow now held a slot from the
start, behind the partitions' views, and its closure stage ran first:

- the strip repeaters: 21 slew misses at the start, 46 repeaters;
- the clock ECO: 9 moves as in trial 6, 18 clock buffers and 3 scan hold cells;
- detailed route of the whole top from its guides: 3,635 violations after the 0th
  iteration, 286 after the 1st, 0 at the end (``FLW-0970 0 routing markers``).

The steps that finished before the run was stopped:

======================================== ========== ================================================
Step                                     Verdict    Figures
======================================== ========== ================================================
``oit_bank`` sign-off                    PASS       29 checks; setup +44.54 ps, hold +4.57 ps
``oit_sort`` sign-off                    PASS       28 checks; setup +1.98 ps, hold +5.30 ps
ECO 1's bank stage                       PASS       42 cells added, 5 removed, 0 routing markers
ECO 2's bank stage                       PASS       7 nets routed, 9,687 held, 0 markers
B's bank stage                           built      ECO 2 on ECO 1's bank: 3 cells added, 0
                                                    markers (ran to its end after the run was
                                                    stopped)
``four-state``, ``eco-count-fault``      PASS
``scan-shift``                           PASS       14 chains, on the first closure
``targets-final``, ``clock-report``      PASS       on the first closure
``oit_resolver`` sign-off                FAIL       28 passed; slack and record failed
======================================== ========== ================================================

The top's sign-off run on that closure passed clocks, electrical, DRC, LVS, IR, levels and
goals, and failed two checks::

    FAIL  slack        37 of 39 items passed
            fail hold/func/FF: -0.003052 ns (at least 0), u_input.skid_entry[3][39]$_DFF_P_/QN
                 to u_input.g_near[3].entry[39]$_DFF_P_/D; 3 of 4933 endpoints miss, by 0.007145 ns in all
    FAIL  record       16 of 17 items passed
            fail setup_slack_ns: 0.05696, recorded as 0.035363 (within 0.02)

The record check compares with the working build's top, recorded in the seventh pass; the
clean top has 21.6 ps more setup slack. The three hold misses are the ends of three moved
registers. Their clock arrivals at SS, from the run's own timing (``sta.tsv``) against the
clean top before closure:

=================================== ============ ============= ============= ==============
Register                            before       estimate      routed        move
=================================== ============ ============= ============= ==============
``g_near[3].entry[35]``, ``[39]``   527.4 ps     +2.6 ps       +32.4 ps      slew, 1 stage, 40 um
``north_valid[2]``                  568.0 ps     -9.8 ps       +51.1 ps      slew, 2 stages, 138 um
``overflow_clear[2]``               571.2 ps     -2.6 ps       +50.1 ps      slew, 2 stages, 124 um
``ctl_resolve[2]``                  581.7 ps     -1.5 ps       +65.6 ps      slew, 3 stages, 124 um
``pix_rgba[0]`` (second gate)       589.4 ps     -56.3 ps      -14.9 ps      4 stages, 134 um
``first_rgba[2]``                   631.9 ps     -63.4 ps      -54.3 ps      1 stage, 24 um
``resample_second_n[2]``            585.8 ps     -49.1 ps      -32.8 ps      2 stages, 94 um
=================================== ============ ============= ============= ==============

So the routed clock of every move came 9 to 67 ps later than the placement estimate of its
new nets said, 0.2 to 0.75 ps per um of new clock wire. (Commit a3f9537's message gives
16 to 69 ps, from a first reading; the table's figures are the ones to use.) The moved registers then captured
later, and the three hold ends (two quad input registers' D pins and ``overflow_clear[2]``'s
scan input) lost their margin. The two quad registers need not have moved at all: at 62.4
ps of slew at SS they were under sign-off's 60 ps at TT. Port skew still passed, because the
late registers had moved far enough.

Commit a3f9537 changes the clock ECO accordingly: the model is fitted to these routed
figures (21 ps a stage and 0.5 ps/um), the slack after the moves is the lower of the
estimate's and the routed slack before plus the predicted shifts, with a 15 ps margin, and
the slew bar is 70 ps at SS, so that pins under the limit at TT stay where they are.

The second clean closure (commit a3f9537)
-----------------------------------------

The closure stage ran again in the clone with the fitted clock ECO (2026-12-25-release-4).
Its first try stopped inside the timer before the clock ECO logged anything::

    [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
    ...
    10# sta::dbNetwork::vertexId(sta::Pin const*) const
    12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

The same stage, unchanged, then ran through. The crash sits in the timer's arrival search
at eight threads, seeded from an input delay's reference pin; its cause was not found, and
it is listed as a weakness of the stage. The clock ECO made other moves with the new model:

- the first clock gate's whole branch (42 registers, one on a port) from a level-one tree
  buffer 147 um away, 4 stages, predicted -117.9 ps;
- the second clock gate from ``clkbuf_1_1_0_clknet_region_east``, 2 stages, -47.7 ps;
- ``resample_second_n[2]`` and ``second_valid`` with 3 stages each, about -50 ps;
- the three slow clock pins, each keeping its arrival; the two quad registers stay;
- 4 HB4xp67 on three scan inputs (two on ``sort_data[1]/SI`` of a return register).

It routed with 0 markers (3,252 violations after the 0th iteration). Its own checks passed:
scan shift (14 chains), the routed targets, and the clock report (core clock at SS 436.0 to
682.3 ps, mean 535.6 ps, recorded and not judged).

Its sign-off run (``-j 8 --record``, excerpt in ``runs/reports/oit_resolver-clean-signoff.txt``)
failed one check::

    FAIL  slack        37 of 39 items passed
            fail hold/func/FF: -0.003163 ns (at least 0), u_pixel_out.first_index[7]$_DFF_P_/QN
                 to u_pixel_out.pix_index[7]$_DFF_P_/D; 1 of 4933 endpoints miss, by 0.003163 ns in all
    SIGNOFF FAIL oit_resolver (not signed off): 28 passed; failed: slack; not applicable:
                 frozen, antenna, rebuilt, faults, record

================================ ==================== ==================== ====================
Clean top                        before closure       release-3 closure    release-4 closure
================================ ==================== ==================== ====================
port skew at SS (at most 50 ps)  102.2 ps             pass                 42.2 ps
clock pin slew at TT (60 ps)     125.2 ps             pass                 45.6 ps
slew pins at SS                  21 over              pass                 pass
setup at SS                      +51.99 ps            +56.96 ps            +52.02 ps
hold at FF                       +14.41 ps            -3.05 ps (3 ends)    -3.16 ps (1 end)
verdict                          (timing only)        FAIL: slack, record  FAIL: slack
================================ ==================== ==================== ====================

The one miss is a pair whose two registers both moved: ``first_index[7]`` in the first
gate's branch (-117.9 ps predicted) launches into ``pix_index[7]`` behind the second gate
(-47.7 ps predicted). The hold step kept one slack per end, the worst over all starts, and
that end's worst path came from a register that did not move. So the pair's own change of
skew, about 70 ps at SS, was never applied to its own slack. Commit 54de712 keeps the
slacks by start and end, and adds half of each pair's predicted change of skew at FF to
its margin, since the long new chains miss their prediction by tens of picoseconds. A trial
on the clean top with it (2026-12-25-clock-trial-7) puts a delay cell on
``pix_index[7]/D`` and on ``second_valid/SI``, besides the three scan inputs of
release-4. It also flags the pixel stage's 40 output ports under the grown margin
(``FLW-0963``), where the ECO puts no cell; sign-off passed those ports' output hold on
release-4. That version has not been routed.

Its ``--record`` wrote the clean top's figures over the working top's rows in the clone's
copy of ``runs/signoff.csv``. A failing run's figures are no record, so that file was put
back; the clean top's figures are to be recorded once it passes.

What was not done
-----------------

- The closure with commit 54de712 was not run: a closure and its sign-off take about two
  hours and a quarter, more than the session had left.
- B's top on the clean closure, flat timing, the IR sum and the hand-off views of the clean
  run were not built or run. B's bank stage ran to its end (0 markers).
- Release 1.0 is not marked.
