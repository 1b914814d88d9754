Seventeenth pass: the ECO patches apply again, and CI builds their trees
========================================================================

Revision B and ECO 2 are built from a copy of the sources with the ECOs' RTL patches
applied (``make b-tree``, ``make eco2-tree``), each with no fuzz and no rejected hunk. From
commit 3e25be0 on, two hunks of ECO 2's patch were rejected, so neither tree could be made,
and no step of B's or ECO 2's sign-off could run. CI applied no patch, so it passed. Figures
name their run in ``runs/runs.csv``.

The cause
---------

Commit 3e25be0 added the case ``tile_run`` right after ``saturate`` in the ``CASES`` table of
``model/gen_cases.py`` and in the case table of ``tests/cases/README.rst``. ECO 2's patch adds
``eco2_layers`` and ``eco2_step`` at that place, and its context lines still ended on
``saturate``:

.. code-block:: text

   patch -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch -r - -d build/eco/b/tree < eco/eco2/rtl.patch
   patching file model/gen_cases.py
   Hunk #2 FAILED at 490.
   1 out of 2 hunks FAILED
   patching file tests/cases/README.rst
   Hunk #3 FAILED at 151.
   1 out of 3 hunks FAILED

ECO 1's patch still applied, with line offsets in ``model/gen_cases.py`` and
``tb/oit_resolver_tb.sv``.

The mend (commit 55d6528)
-------------------------

In a copy of ECO 2's tree, the two entries and the two table rows were put after
``tile_run``. Both patches were then written again with ``diff -ruN`` between the current
sources and each patched tree, so every hunk now applies at its stated line. Only line
numbers and those two hunks' context changed. In B's tree, where ECO 2's patch follows ECO
1's, its hunks apply with line offsets and no fuzz, as before.

- B's patched ``rtl/``, ``sim/``, ``designs/``, ``flow/sdc/`` and ``signoff/`` were compared
  with those of commit 6b90cbf (release 1.1) patched with its own two patches: they are the
  same, byte for byte. ``tb/`` and ``model/`` differ by the stimulus of commit 3e25be0.
- ``python3 model/gen_cases.py --check`` passes in the ECO 1, ECO 2 and B trees.

No RTL, constraint or flow file of either revision changed.

A check in the test command (commit 458e6ff)
--------------------------------------------

``make test-eco-trees``, which ``make test`` now runs, makes the three trees (``eco1-tree``,
``eco2-tree``, ``b-tree``) and runs the case generator's check in each. It took 12 s here.

- With the test command of 458e6ff on a worktree of 00d786f, it failed on ECO 2's two
  rejected hunks, in ``eco2-tree`` and ``b-tree`` (2026-12-28-eco-trees-before-1).
- With one line of ``eco2_layers.meta`` changed in ECO 2's patch, it failed on
  ``eco2_layers.meta: differs from the generator`` in the same two trees
  (2026-12-28-eco-trees-fault-1).

Function checks of B and ECO 2
------------------------------

``make b-function`` and ``make eco2-function`` ran on the trees of 55d6528, with the bench of
3e25be0 (2026-12-28-eco-function-1). Lock, design, bench, coverage and mutants passed at each
level:

=============  ============  ================  ==================  ===================
Revision       Level         Bench items       Mutants, all        Mutants, control
=============  ============  ================  ==================  ===================
B              oit_bank      15 of 15          28 of 30            17 of 20
B              oit_resolver  16 of 16          26 of 30            16 of 20
ECO 2 alone    oit_bank      15 of 15          28 of 30            17 of 20
ECO 2 alone    oit_resolver  16 of 16          27 of 30            16 of 20
=============  ============  ================  ==================  ===================

The bars are 85% of all draws and 70% of control draws.

The release run of 55d6528 (2026-12-28-release-16)
--------------------------------------------------

- Command: ``make signoff SIGNOFF_JOBS=4 SIGNOFF_RECORD=--record`` at commit 55d6528, from
  06:54 UTC, in the clean clone of 2026-12-28-release-15, pulled with no change in its working
  tree.
- Its build folder is the one that release-15 began empty at 3e25be0. Flow stages are kept
  by content stamps: every stage of the bank, and the sorter's stages to global routing, had
  the same inputs and were kept. The sorter's route and final stages, the top's whole flow,
  ECO 1's, ECO 2's and B's bank stages, and every sign-off run and check ran again.
- It was still running at 14:36 UTC when this record was written, and the session's end
  stops it: the top's flow and closure stage had finished, and A's top sign-off and B's top
  stage had started (14:24). A's and B's top sign-off, ECO 2's top stage, flat timing, IR
  sum, hand-off and the checks after them have no result.

==================================  ===================================================================
Step                                Result in 2026-12-28-release-16
==================================  ===================================================================
oit_bank                            SIGNOFF PASS, 28 checks; setup +44.54 ps, hold +4.57 ps
                                    (estimates); gate-level 22 of 22 items
oit_sort                            SIGNOFF PASS, 27 checks; setup +3.42 ps, hold +5.35 ps; gate-level
                                    22 of 22 items
b-signoff-oit_bank                  SIGNOFF PASS, 29 checks; setup +44.49 ps, hold +4.44 ps
                                    (estimates); gate-level 24 of 24 items
eco1-oit_bank, eco2-oit_bank        PASS
b-oit_bank, b-bank-views, b-synth   PASS
four-state, eco-count-fault         PASS
targets-final, clock-report, scan   PASS
all other steps                     no result when this was written
==================================  ===================================================================

The gate-level items of these runs are the bench of 3e25be0, the new stimulus included, on
each level's synthesized and final netlists.

- The bank's layout is release 1.0's and release-15's, not release 1.1's (setup +44.10 ps,
  hold +4.39 ps there). So B's bank is another layout too: +44.49 and +4.44 ps here, +43.82
  and +4.28 ps in release 1.1.
- The sorter, built here from an empty build folder (its stages from synthesis in release-15,
  its route and final stages in this run), gave release 1.1's setup and hold to the
  picosecond.
- The top is built on these partitions' views, so its layout differs from release 1.1's.
  Release 1.1's top hold margin was +3.70 ps; the new top's sign-off had no result yet.

So this run does not sign off the mended commit. Release 1.1 stays commit 6b90cbf with the
run 2026-12-27-release-14, and runs/signoff.csv keeps its figures; this run's ``--record``
lines stay in the clone.
