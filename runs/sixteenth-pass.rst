Sixteenth pass: two faults that passed every test, and the bench cases that catch them
======================================================================================

Two one-line faults in the RTL of commit 65cd063 passed every test in CI. This pass added
the bench stimulus that shows each at the ports of ``oit_resolver`` and a check that keeps
them caught. No RTL changed, so the design signed off as release 1.1 is the same. Figures
name their run in ``runs/runs.csv``.

============================  =========================================  ============================
Fault                         Line                                       Run that now fails
============================  =========================================  ============================
``bridge_clear_and``          ``oit_bridge_core``: ``clear = core_reset  ``+test=reset_alone``
                              & ring_reset`` for ``|``
``credit_take_three_lanes``   ``oit_input``: ``{3{head_last}}`` for      ``+test=short_after_long``
                              ``{4{head_last}}`` in ``credit_take``
============================  =========================================  ============================

Before the change, each fault was put into a copy of 65cd063 and the bench's eleven runs
were run with the RTL's assertions on, as CI runs them (2026-12-28-fault-before-1). All
eleven passed with either fault.

The core half of the bridge through a ring reset
------------------------------------------------

With the first fault, a ring reset alone no longer clears the core half of the bridge. The
ring half still clears its request toggle, so a core half whose toggles stood at 1 sees the
request change and makes one more register access. That access takes the held request of the
ring node, and the node's request registers load from ``ring_in`` in every ring cycle of the
reset, because the reset opens their clock gate. The old bench drove noise on ``ring_in``
between frames, so the extra access was a random read or write, and no run read a register
that it could have changed.

The ``reset_alone`` run now offers a write for the node at every ring edge from the 2nd after
``ring_rst_n`` falls to the 4th after it rises. In the first round the write sets STATUS to
ones, after a tile that raised the lane error flag. In the second it writes the complement of
CTRL. *Painswick-OIT resolver specification*, section Ring reset alone, drops every one of
these frames and leaves the core registers as they were. With the fault, STATUS read 0 in the
first round and CTRL read 6 in the second (2026-12-28-fault-after-1).

Credits at the end of a tile
----------------------------

With the second fault, the quad that carries ``quad_last`` still puts a last entry into bank
3's queue but no longer takes lane 3's credit, unless lane 3 holds a fragment in that quad.
Each such tile leaves lane 3 one credit more. A probe of lane 3's credit count in the old
runs with the fault read at most 14 credits (in ``lane_error``), but no run
filled bank 3's queue after those tiles, and none reached the wrap at 16.

The new case ``tile_run`` (``model/gen_cases.py``) has twelve tiles with no reset between
them, and ``short_after_long`` runs it after its two cases. Each tile opens with runs of
three to six fragments on one pixel in every lane, which a bank appends at one fragment in
three cycles, so the four queues fill and the credits alone pace the input. Seven of the
tiles end on a quad with no valid lane, and four on quads without one of the lanes, so each
lane misses eight of the eleven tile ends before the last. With the fault, a probe read lane
3's credits at the first quad of each tile as 9, 10 and 11 in tiles 0 to 2, which passed, and
12 in tile 3. There bank 3's queue overran, and the run stopped after four wrong pixels of
tile 3 and one of tile 4 (pixel 147 of tile 3 read ``b47c8cdb`` for ``835a669f``). The bench now holds up to 16 tiles a case.

A check that keeps them caught
------------------------------

``make bench-faults`` (``scripts/bench_faults.py``) puts each fault of
``tests/faults/bench_faults.txt`` into a copy of the bench's sources, builds the bench with
``scripts/run_bench.sh`` without the RTL's assertions, and runs the run that must fail. The
queue's own assertion would otherwise stop the second fault before the pixels show it. CI runs
the check beside the function checks. On a change to a comment, which no output shows,
``make bench-faults-fault`` saw the check fail as it must.

==========================================  ==================  ==========================
Bench                                       65cd063             3e25be0
==========================================  ==================  ==========================
Runs with ``bridge_clear_and``              11 of 11 pass       ``reset_alone`` fails
Runs with ``credit_take_three_lanes``       11 of 11 pass       ``short_after_long`` fails
All runs at the top, ``rtl_simulation_s``   8.6 s               9.8 s
==========================================  ==================  ==========================

The function checks (lock, design, bench, coverage, mutants) passed at every level with the
new bench (2026-12-28-function-1). Mutants caught, against the locked bars of 85% and 70%:
bank 28 of 30 and 17 of 20, sorter 26 of 30 and 15 of 20, top 27 of 30 and 16 of 20.

The release run of 3e25be0
--------------------------

``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` started at 01:29 UTC on 2026-12-28 in a
clean clone of 3e25be0 with an empty build folder (2026-12-28-release-15), beside two CI runs
and the function checks. It was stopped at the session's end, with the sorter in detailed
routing and the top not started. Its lines are in
``runs/reports/sixteenth-pass-release-15.txt``.

- The bank got **SIGNOFF PASS** (28 checks). Gate-level simulation passed all 11 runs on the
  synthesized and the final netlist, from three random starts and from ones, with the new
  stimulus. Setup is +44.54 ps and hold +4.57 ps (estimates).
- Those are the figures of the bank of release 1.0's runs, not of release 1.1's (+44.10 and
  +4.39 ps, wire 69,780 against 69,747 um). No input of the bank's flow changed between those
  runs, so the flow gave another layout on this machine.
- Four-state, ECO 2's bank stage and the ECO count's fault check passed. The clone's
  ``runs/signoff.csv`` took the new bank figures, and was not copied into the repository,
  which keeps release 1.1's.

Not done
--------

- The mutant draws still leave survivors within the bars, among them
  ``u_bridge_core.u_request_sync.clr`` stuck at 0 at the top. No test was written for them
  here.
- Release 1.1's sign-off ran on the old bench. The sorter's and the top's gate-level
  simulations have not run the new stimulus, and neither has any netlist of release 1.1.
