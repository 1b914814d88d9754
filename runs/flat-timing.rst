Flat timing across the levels
=============================

Sign-off times each level on its own, and the top sees the partitions only through
their Liberty views, so nothing there times a path from a flop in the top into a bank
with the bank's real clock tree and wires. ``scripts/flat_timing.tcl`` links the top's
routed netlist with the bank's and the sorter's, so that the four banks are one module
placed four times, reads the top's parasitics and each partition's with
``read_spef -path u_bankN`` or ``-path u_sort``, and times the whole die in one session
for each mode and corner. ``scripts/flat_timing.py`` runs the sessions and compares them
with each level's own sign-off figures. The targets are in ``flat.mk``.

How it works
------------

We use ``sta`` rather than ``openroad``. It links three Verilog netlists into one
hierarchy with no LEF or database, and reads a partition's SPEF under its instance path.
Each session loads one corner (SS or FF cells of LVT, RVT and SLVT with the three SRAM
views), reads the parasitics, sources the mode's SDC after ``set ::clock_tree_built 1``
and sets every clock propagated. The groups are made with ``group_path`` by where a path
starts and ends:

.. list-table:: Path groups
   :header-rows: 1

   * - Group
     - Startpoints
     - Endpoints
     - Compared with
   * - ``u_bank0`` to ``u_bank3``, ``u_sort``
     - register and SRAM clock pins in the instance
     - cells in the instance
     - the partition's own run
   * - ``top``
     - the top's registers and inputs (clock ports left out)
     - the top's cells and outputs
     - the top's own run
   * - ``crossing``
     - every other path, left in the timer's own groups
     -
     - the top's own run

A run fails on negative slack, on a loaded net without parasitics or with only part of
them, on a register without a clock, on a SPEF name that the netlist lacks, on a missing
file and on any session or report that does not read. A difference of more than 5 ps
against the level's own figure (``setup_slack_MODE_CORNER_ns`` and ``hold_slack_...``)
is listed, not failed.

Three things are added to what the SDC gives, each for a reason found here:

- The kit's ICG gives its falling clock arc a ``when`` condition, and the timer then
  passes no rising edge through a gate that is held open. The driver writes a copy of the
  SEQ Liberty without that condition under ``build/flat/``. Sign-off's timing does the same.
- The top's SDC does not see the SRAMs, so the flat run gives them the bank SDC's 10%
  derate.
- A driver with no load (the bank's unread ``test_mode``, the tree's ``clkload`` cells and
  the heads macro's unread outputs) has no wire to extract. These are counted and not
  failed.

Placed netlists, no parasitics
------------------------------

Before anything was routed, ``make -f flat.mk flat-timing-placed`` wrote the three
netlists from ``3_place.odb`` and ran all four sessions without parasitics or reports.
It links 83,837 cells and every session reads its SDC, groups and latencies, in about
50 s a session. It fails, as it must:

.. code-block:: text

   Session func/slow (50 s): 83837 cells, 85314 unannotated and 0 partially annotated drivers, 138 drivers with no load and so no wire
   FAIL func/slow: 85314 drivers have no parasitics and 0 only some (see .../placed/func/slow/unannotated.txt)
   FAIL 156452 endpoints have negative slack

The slack figures of this run mean nothing, because the clocks have no tree yet (2.5 to
5.1 ns of latency at SS). The same netlists were used for two further checks. With the
core clock redefined at 500 ps (``tests/faults/flat_period.sdc``), every group's setup
slack moved by exactly 500 ps (``u_bank0`` from -1,546.0 to -2,046.0 ps). Without the
Liberty change above, shift mode lost the clock at most registers:

.. list-table:: Registers with a clock in shift mode at SS, placed netlists
   :header-rows: 1

   * - Owner
     - Kit's SEQ Liberty
     - Without the ICG condition
   * - Top, ``core_clk``
     - 91 of 1,756
     - 1,756
   * - Top, ``ring_clk``
     - 16 of 100
     - 100
   * - Each bank
     - 229 of 2,922
     - 2,922
   * - Sorter
     - 27 of 6,153
     - 6,153

The bank alone
--------------

Once the bank was routed, its sign-off run (``build/signoff/oit_bank``, on the
``6_final.odb`` of that run) gave ``final.v``, ``SS.spef``, ``FF.spef`` and ``report.json``.
Copies went to ``build/flat/inputs/oit_bank``, because a new sign-off run empties its
folder, and ``make -f flat.mk flat-timing-bank BANK_RUN=build/flat/inputs/oit_bank``
timed the bank with its own SDC. Each session took about 13 s.

.. list-table:: Bank alone, flat script against the bank's own sign-off run (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup, flat
     - Setup, own
     - Hold, flat
     - Hold, own
   * - func, SS
     - 42.7
     - 44.0
     - -13.9
     - -15.0
   * - func, FF
     - 157.2
     - 157.5
     - -7.7
     - -7.9
   * - shift, SS
     - 5,742.7
     - 5,744.0
     - -13.9
     - -15.0
   * - shift, FF
     - 5,857.2
     - 5,857.5
     - -7.7
     - -7.9

Every figure is within 1.3 ps of the bank's own, on the same worst paths
(``sts_busy`` for setup, ``scan_in[0]`` into ``u_gather/ret_data[157]`` for hold). The run
fails, as the bank's own run does: 54 hold endpoints miss across the four sessions, and
10 SRAM clock nets have only part of their parasitics. The buffer that the clock-tree
hook puts beside each SRAM ends up with the same name as its output net
(``clkbuf_sram_g_pool_0__u_color_u_macro_clk``), and the SPEF reader then takes the
net's inner nodes for pins of the buffer (218 warnings such as
``pin clkbuf_sram_g_pool_2__u_color_u_macro_clk:8 not found``). Sign-off's own
parasitics check fails on the same 10 nets.

The hierarchical read was tried on the bank inside a generated wrapper with one short
top wire on every port, its SPEF read with ``-path u_bank0``. The bank's nets annotate as
they do alone, the port paths move to ``crossing`` (hold -10.6 ps at SS, with the extra
wire), and with ``--leave-out u_bank0`` the run fails on 7,997 unannotated and 311
partially annotated drivers.

The flow's own ``6_final.v`` and ``6_final.spef`` of the bank did not serve. That netlist
has four more BUFx2 cells and one more ``assign`` than sign-off's export of
``6_final.odb``, two drivers were partly annotated, and the slow corner gave a setup slack
of -9.4e37 ps. The driver now fails any slack beyond 1 us as not believable. The make
variables point at the sign-off outputs by default.

Not run yet
-----------

The sorter and the top are not routed, so ``make flat-timing`` and
``make flat-timing-fault`` have not been run. The fault target leaves out the
parasitics of ``u_bank2`` and, in a second run, times the core clock at 500 ps; each must
fail for its own reason. The run needs all three sign-off folders at once, with a
``report.json`` from a run that included ``slack``.

Limits of the comparison
------------------------

- A partition's own figure includes its port paths against the 700 ps budgets, which
  are crossing paths in flat timing. A partition group that differs from its own run by
  more than 5 ps is often for that reason, and the listing shows the own run's worst path.
- A path with both ends in one partition that runs through the top stays in that
  partition's group. Only each group's worst path is checked for it, and it is flagged.
- The port budgets count from the mean clock arrival over every register of the die in
  flat timing, and over the top's own registers in its sign-off run. In ``sta`` the mean
  also takes in the 36 SRAM clock pins, which sign-off leaves out.
- ``crossing`` joins the timer's own groups, keeping the worst path of each endpoint.

First run on the whole design
-----------------------------

``make flat-timing TOP_RUN=build/so/top_full1`` linked the first-pass top of the first full
sign-off run with the bank's sign-off run after the check-arming change and the sorter's
first-pass run, in both modes at SS and FF (four ``sta`` sessions of about two minutes,
95,530 cells, every driver annotated). It fails: 1,003 endpoints are below zero. The
groups where flat timing and a level's own run differ by more than 5 ps (37) are listed in
``build/flat_first/top``; the ones that matter are these.

.. list-table:: Flat against own, func mode
   :header-rows: 1

   * - Corner, group, check
     - Flat
     - Own run
     - Cause
   * - SS, top, hold
     - -56.3 ps
     - -11.1 ps
     - flat's port budgets count from the mean over every register of the die (519 ps at SS),
       the top's run from its own registers' mean
   * - FF, crossing, hold
     - -14.3 ps, 345 endpoints
     - passes at those endpoints
     - the banks' return paths into the top's register stage, read through the banks'
       timing views in the top's own run
   * - SS, top, setup
     - -22.8 ps
     - -53.7 ps
     - the lane 3 clock gate's enable, as above, counted against a different mean
   * - SS, u_sort, hold
     - +17.1 ps
     - -12.6 ps
     - the sorter's scan input, with the top's chain driving it

The partitions' internal setup reads 150 to 340 ps better flat than in their own runs,
because the top drives their inputs later than the partitions' port budgets assume. The
top's routed hold repair now aims 15 ps past zero for the return paths
(``OIT_ROUTE_HOLD_MARGIN``), which has not yet been routed.

Third pass
----------

``make flat-timing`` on the three third-pass sign-off runs (bank and sorter of flow commit
5612dd3, top of b5ba102; 2026-12-23-flat-2) fails: 53 endpoints below zero. Where it
disagrees with the levels' own runs:

.. list-table::
   :header-rows: 1

   * - Group, check, corner
     - Flat
     - Level's own run
     - Worst path in the flat run
   * - crossing, setup, SS
     - -273.5 ps, 18 endpoints
     - top -169.1 ps
     - ``g_return[3].u_return.sort_data[197]`` into the sorter (the delay-cell wire buffer)
   * - top, setup, SS
     - -39.5 ps, 10 endpoints
     - the top's port paths pass
     - ``quad_pixel[32]`` to ``u_input.g_near[3].entry[57]``: the flat run's port budgets
       count from the mean arrival over every register of the die
   * - sorter, setup, SS
     - -2.3 ps, 3 endpoints
     - +0.3 ps
     - ``u_sort/u_input.bus_valid[3]`` into the network's first stage
   * - bank 3, hold, FF
     - -3.1 ps, 11 endpoints
     - +0.3 ps
     - ``u_bank3/u_walker/write_position[0]`` to ``u_append/color_data[15]`` SI

Hold at the crossings, which the first pass missed by 14.3 ps on 345 return paths, now
passes with +0.8 ps at FF: the top's routed hold repair aims 15 ps past zero. The bank 3
and sorter figures are the kind that the kit notes give for flat against alone (a few ps
of hold inside a block), so the partitions need that margin in their own repair.


Fourth pass
-----------

``make flat-timing`` on the fourth-pass netlists (top of commit 772ab49 with the bank of
067e66e and the sorter of 772ab49; the top's own figures from its timing-only sign-off run,
``TOP_REPORT=build/signoff/oit_resolver_timing/report.json``) failed with 16 endpoints
below zero, against 53 on the third pass. The crossing setup miss is gone. What is left:
the quad inputs into lanes 0 and 1's first stage, up to -13.4 ps at SS, where the top's own
run reads +24.9 ps against its registers' mean (flat timing measures against the mean of
every register on the die, partitions included); and sub-picosecond hold misses at FF in
the sorter (-0.9 ps) and bank 3 (-0.7 ps), on scan paths inside the partitions.

::

  Endpoints with negative slack in flat timing: 16
    func/slow   setup top           -13.4 ps  quad_rgba[7] to u_input.g_near[0].entry[7]$_DFF_P_/D (setup)
    func/slow   setup top           -12.9 ps  quad_rgba[5] to u_input.g_near[0].entry[5]$_DFF_P_/D (setup)
    func/slow   setup top            -8.4 ps  quad_rgba[9] to u_input.g_near[0].entry[9]$_DFF_P_/D (setup)
    func/slow   setup top            -7.9 ps  quad_rgba[22] to u_input.g_near[0].entry[22]$_DFF_P_/D (setup)
    func/slow   setup top            -7.0 ps  quad_rgba[13] to u_input.g_near[0].entry[13]$_DFF_P_/D (setup)
    func/slow   setup top            -5.9 ps  quad_rgba[36] to u_input.g_near[1].entry[4]$_DFF_P_/D (setup)
    func/slow   setup top            -3.9 ps  quad_rgba[54] to u_input.g_near[1].entry[22]$_DFF_P_/D (setup)
    func/slow   setup top            -2.2 ps  quad_rgba[27] to u_input.g_near[0].entry[27]$_DFF_P_/D (setup)
    func/slow   setup top            -1.3 ps  quad_rgba[16] to u_input.g_near[0].entry[16]$_DFF_P_/D (setup)
    func/fast   hold  u_sort         -0.9 ps  u_sort/u_input.bus_valid[3]$_SDFF_PP0_/QN to u_sort/u_input.g_bus[3].held[95]$_DFF_P_/SI (hold)
    shift/fast  hold  u_sort         -0.9 ps  u_sort/u_input.bus_valid[3]$_SDFF_PP0_/QN to u_sort/u_input.g_bus[3].held[95]$_DFF_P_/SI (hold)
    func/fast   hold  u_bank3        -0.7 ps  u_bank3/u_walker/write_position[0]$_DFF_P_/QN to u_bank3/u_append/color_data[15]$_DFF_P_/SI (hold)
    shift/fast  hold  u_bank3        -0.7 ps  u_bank3/u_walker/write_position[0]$_DFF_P_/QN to u_bank3/u_append/color_data[15]$_DFF_P_/SI (hold)
    func/slow   setup top            -0.6 ps  quad_rgba[40] to u_input.g_near[1].entry[8]$_DFF_P_/D (setup)
    func/fast   hold  u_bank3        -0.1 ps  u_bank3/head_half$_SDFF_PN0_/QN to u_bank3/u_gather/g_half[0].g_position[3].fragment[40]$_DFF_P_/SI (hold)
    shift/fast  hold  u_bank3        -0.1 ps  u_bank3/head_half$_SDFF_PN0_/QN to u_bank3/u_gather/g_half[0].g_position[3].fragment[40]$_DFF_P_/SI (hold)
