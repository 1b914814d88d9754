Fifteenth pass: bank 3's clock tapped higher up and set aside; ECO 2's drop count adder in SLVT
================================================================================================

The fourteenth pass left revision A signed off at commit 0d8c1ff and revision B not: B's top,
and ECO 2's top on A, missed setup at SS by 15.2 and 15.7 ps on ``u_bank3/sts_drop`` to
``u_regs.drop_count[0]``. The closure of 0d8c1ff gives bank 3's clock pin a buffer of its
own, which mends a flat hold miss inside bank 3 but clocks bank 3 32 ps later at SS. This
pass first moved that buffer's input up bank 3's clock path, which broke hold out of bank 3,
and then put the buffer back and made ECO 2's own adder faster. Figures name their run in
``runs/runs.csv``.

Bank 3's pin buffer two levels up (commit 3ef5cdd)
--------------------------------------------------

``flow/scripts/partition_clock.tcl`` gained a table of tap levels. A partition named in it
takes its buffer's input that many buffers up its clock path. Bank 3 took two levels
(``delaybuf_38_core_clk``), the lowest routed try of the fourteenth pass that did not make
bank 3's clock later than the route step's. A walk that meets anything but a clock buffer
stops the stage (FLW-1014). That error was seen with the level set to 12, where the walk
reached the clock port (2026-12-27-closure-dry-4).

The release run of 3ef5cdd (2026-12-27-release-13) routed the closure to 0 markers. Its
clock report read bank 3's pin at 359.0 ps at SS and 221.7 ps at FF. Release-11, without a
pin buffer, had read it at 387.3 and 254.1 ps. The move at FF, 32.4 ps, came to twice what
the fourteenth pass's routed tries had measured with OpenROAD's own extraction (8.9 ps).
Sign-off's timing reports of A's top at FF then showed 26 ends from bank 3's ``ret_data``
into ``g_return[3].u_return.sort_data`` below zero, the worst at -13.1 ps
(``ret_data[194]``). Those paths had read +17.7 ps in sign-off's view of release-11. The run
was stopped there, before any verdict had been written, and ECO 2 alone beside it was stopped
too.

The routed arrivals on the flow's own extraction (2026-12-27-arrival-probe-1) agree with the
clock report. Bank 3's pin came 31.2 ps earlier at FF than at the route step and 30.3 ps
earlier at SS. The sorter's pin, whose buffer hangs on its own net, came 9.0 ps later at FF
and 30.7 ps later at SS. Of bank 3's new stage, the buffer took 22.8 ps at FF and the wire
to it 17.1 ps.

A hold step for the paths that a buffered partition launches was tried in the working tree
(2026-12-27-closure-dry-5). It read each end's routed hold before the edits, less the pin's
routed arrival, plus the tap's and 20 ps for the buffer. Where that bound stood under 15 ps,
the end got HB4xp67 cells. The bound was -52.8 ps for bank 3. Bank 3's whole return bus to
``u_return`` sits in a narrow band of hold, so 230 ends asked for cells, and the sorter 37
more. Detailed placement could not fit the 267 cells beside ``u_return`` (DPL-0036). So
bank 3's hold out and ``sts_drop``'s setup can't both be met by moving bank 3's clock alone.
The step was set aside, and ``partition_clock.tcl`` went back to 0d8c1ff's in commit 6b90cbf.
At that commit, A's closure is the one that passed every step in release-12.

ECO 2's drop count adder in SLVT (commit 6b90cbf)
-------------------------------------------------

In B's top sign-off of release-12, the failing path took 356 ps of bank 3's clock to output
and 175 ps in ECO 2's five repeaters (SLVT already). It then spent 464 ps in seven LVT gates
of ECO 2's drop count adder (XNOR2x2, MAJx2, MAJx2, OR5x1, OR5x1, NOR3x1, OA21x2). ECO 2's
top script (``eco/eco2/top.tcl``) now gives every new gate in the fan-out of the four
``sts_drop`` nets, up to the count flops, its SLVT twin. The twin has the same footprint and
pins. That makes 43 gates, the seven on the path among them (2026-12-27-eco2-top-dry-1). The
read mux keeps its LVT gates. Its paths from the count flops to ``read_data`` carry the least
hold of the new logic: +37.4 ps at SS in release-12. A gate without an SLVT twin stops the
stage (FLW-1014). That error was seen on a copy that asked for a master suffix that does not
exist.

The release run of 6b90cbf
--------------------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` ran at 6b90cbf in the same clean clone
(2026-12-27-release-14, 08:34 to 11:04 UTC, 2 h 29 min). All 23 steps passed. The summary,
verdict and figure lines are in ``runs/reports/fifteenth-pass-release-14.txt``, and the steps
are in ``runs/release-1.1.rst``.

- A's closure is release-12's by content. Its route took the same passes to the same markers
  (3064, 358, 220, 1, 0). Bank 3's pin reads 419.3 ps at SS in the clock report, and the
  closure's picture is the committed one byte for byte. A's bank, sorter and top passed
  sign-off with release-12's figures, as did every own check of A.
- B's top stage made 43 gates of ECO 2's adder SLVT and routed to 0 markers (3257, 391, 191,
  0). B's top got **SIGNOFF PASS** (30 checks). Setup at SS is +28.82 ps, on the quad input
  end that also binds A; hold is +4.63 ps (estimates). In sign-off's view, read in a
  one-corner session on B's sign-off database and parasitics (2026-12-27-drop-probe-1),
  ``u_bank3/sts_drop`` to ``u_regs.drop_count[0]`` now has +74.7 ps, against -15.17 ps in
  release-12. The seven adder gates on it take 373.9 ps, against 463.6 ps in LVT. Hold
  from the count flops to ``read_data`` is +38.1 ps at SS (+37.4 ps in release-12). B's flat
  timing reads the ``sts_drop`` crossing at +95.5 ps.

The steps of ``make signoff-eco`` ran one by one beside the release run, with the same
commands (2026-12-27-eco-alone-2). ECO 2's bank and its top on A, and ECO 1's bank, each got
**SIGNOFF PASS**. ECO 2's top on A has the same setup and hold as B's top: +28.82 and
+4.63 ps (estimates).

Not done
--------

- The hold margins of A's and B's tops stay thin: +3.70 and +4.63 ps, in the top's input
  stage (estimates). So does the sorter's setup, +3.42 ps. No work went into widening them.
- Bank 3's pin buffer still clocks bank 3 32 ps later at SS than without it. Bank 3's return
  bus to ``u_return`` has about 18 ps of hold at FF in sign-off's view, and so leaves no room
  to clock bank 3 earlier without delay cells on that bus.
- Sign-off times the top on the bank's Liberty view, which read the ``sts_drop`` crossing
  about 20 ps worse than flat timing in release-12 (-15.2 against +5.6 ps). Now it reads
  +74.7 ps there against +95.5 ps flat. In a one-corner session on B's sign-off database
  (2026-12-27-derate-probe-1), taking the cell derate off ``u_bank3`` alone moved
  ``sts_drop`` from 796.2 to 779.3 ps. The partitions' models keep their levels' 5%
  derates, and the top's constraints derate every cell, the models among them, by 5% again.
  That explains 16.9 ps of the 20. Models written without the derate would let the top's
  derate count once, but would change every top figure, and were not made.
