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
