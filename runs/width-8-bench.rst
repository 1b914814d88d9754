Bench at the width not chosen
=============================

The design is built at ``SORT_WIDTH`` 16. To show that the bank stagger of
``T0 + b*W/4`` keeps the return beats apart at the other supported width as well, the
bench was run once at width 8, outside CI, on commit bbee68b: a copy of the repository
with ``SORT_WIDTH = 8`` in ``oit_pkg``, the cases regenerated with
``python3 model/gen_cases.py --sort-width 8 --out cases8`` and every run given
``+cases=cases8``. The generated width-8 cases are not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``+test=workload``
     - pass; tile_cycles 2,083, append_cycles 1,024
   * - ``+test=random +seed=1``, ``+test=hazard``, ``+test=limits``, ``+test=lane_error``
     - pass
   * - ``+test=ring``, ``+test=reset_alone``, ``+test=reset_both +seed=4``,
       ``+test=reset_bridge +seed=3``, ``+test=short_after_long``
     - pass

The return-bus exclusivity assertions in the top and the sorter and the latency assertion
(16 cycles at this width) were active in every run. ``+test=random +seed=2`` was not run
at width 8.
