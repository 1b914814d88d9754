Trial synthesis and the sort width
==================================

The first synthesis of every level at full size, at the slow corner with the flow's
settings (``make bank-synth``, ``make sort-synth``, ``make top-synth``), before scan
insertion. Counts are of standard cells in ``1_2_yosys.v``, macros and partitions apart.
The commit is the one that adds this record; the RTL is that of the commit before it.

.. list-table:: Cells after synthesis at width 16
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT share
   * - Bank (each of four)
     - 6,864
     - 2,913
     - 43
     - 17.3%
   * - Sorter
     - 46,118
     - 6,153
     - 17
     - 25.6%
   * - Top, own logic
     - 4,510
     - 1,856
     - 16
     - 4.6%
   * - Total with four banks
     - 78,084
     - 19,661
     - 205
     -

The plan's estimates were 19,000 cells a bank, 26,000 for the sorter and 9,000 at the
top. The bank came out far smaller, because its lists live in the macros and its logic is
mostly the 1,800-flop gather buffer. The sorter came out larger, because each of the 80
compare-exchange cells swaps 122 bits of depth, colour and position, and ASAP7 has no
two-input mux cell, so a swapped bit takes about two cells.

At width 8 the sorter synthesized in a scratch run to 22,215 cells (the unit's own
yosys run, not the flow), which would bring the total to about 54,000. Width 16 gives
78,000 before scan, repair and the clock tree, which add roughly a fifth on this
platform, so it comes nearest the planned 111,000 cells and is the setting in
``oit_pkg``.

A first flat synthesis of the sorter with every module kept (hierarchical) gave 61,600
cells, 7,300 um2 and 49% SLVT, over the 32% limit. Flat synthesis lets the network's
constant arrival positions fold away and gave 46,100 cells, 5,770 um2 and 26% SLVT, so
the sorter is synthesized flat.
