Second review, case R4 in revision B
------------------------------------

Revision B builds the drop count that R4 asked for, so the row of R4 in the second review
becomes:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R4
     - Eight layers over a full tile drop 4,096 fragments, and a plain 12-bit drop count
       reads 0.
     - medium
     - ``DROP_COUNT`` saturates at 4,095, also with four drops in one cycle. It is cleared
       when a tile's first quad is taken, and a drop strobe in the cycle of that clear is not
       counted.
     - ``+test=eco2_drop_count`` (cases ``eco2_layers`` and ``eco2_step``, and reads in the
       first ring cycle after each reset); the ``DROP_COUNT`` check after every tile in every
       run; register bench ``oit_regs_tb`` ``+test=clear_drop``
     - passed in revision B: bench and gatesim (``+test=eco2_drop_count`` on the synthesized
       netlist) in B's sign-off runs of the bank (2026-12-24-signoff-b-1) and the top
       (2026-12-24-signoff-b-5), ``bench_drop_count_layers`` and ``bench_drop_count_step``
       both 4,095; the register bench passed as the top's extra bench; both runs SIGNOFF PASS
       on B's routed layout
