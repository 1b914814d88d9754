Painswick-OIT resolver integration
==================================

The resolver is handed to chip integration as three hardened levels: the bank partition
``oit_bank`` (placed four times), the sort partition ``oit_sort`` and the top
``oit_resolver``, which holds the five partitions in one row. A chip places the top as one
block. The partitions' views are handed off too, for flat timing and for LVS of the top
from its parts. Everything runs on two clocks, ``core_clk`` at 1.0 GHz and ``ring_clk``
at 100 MHz, and on one supply pair, VDD and VSS.

There are two revisions. Revision A is the frozen design as the flow builds it. Revision
B is A with two ECOs made later on A's routed databases. What is known of the difference is
in the last section.

Hand-off views
--------------

``make handoff-a`` and ``make handoff-b`` write the views of every level of one revision,
``make handoff`` both, and ``make handoff-a-oit_bank`` and so on a single level. The top
needs its partitions' timing models of the same revision, so its target builds them first.
Each level's views go to ``build/handoff/REV/LEVEL/`` (``REV`` is ``a`` or ``b``). They are
generated from the routed database and the sign-off run of that revision and are never
committed.

.. list-table:: Views of one level
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - The routed layout. The top's GDS holds its partitions' layouts.
   * - ``LEVEL.lef``
     - Abstract with pins and blockages, ``SYMMETRY X Y``, so that a bank can be mirrored
   * - ``LEVEL.v``
     - Netlist without supply pins and without taps, fill and decaps, for timing and
       simulation
   * - ``LEVEL.pg.v``
     - Netlist with supply pins and every cell, for LVS
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing model at each corner
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics as sign-off extracted them at each corner
   * - ``LEVEL_clocks.txt``
     - Mean clock arrival at the level's registers, for each clock and corner
   * - ``sdc/func/``, ``sdc/shift/``
     - The constraints of each mode, exactly as sign-off reads them
   * - ``MANIFEST.txt``
     - Each view with its size and source, the database's checksum, the commit, the
       sign-off verdict and the SDC reading order

The corners are the kit's libraries at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The kit has one set of extraction rules, so the three SPEF files come from
the same extraction. Each timing model is written in an OpenROAD session of its own with
one corner loaded and that corner's parasitics. The SRAMs inside the banks have only a
typical view, which serves at every corner with a 10% derate.

The timing models are written from the level's functional constraints with ``scan_en``
and ``test_mode`` left free, so they keep the shift paths too. The constraints' driving
cell is left out, because the model would otherwise count it into every arc (25 ps on
this kit), which hides hold at the level above. The constraints' 5% derates stay in the
models, as in the views that the top was built and signed off on, so a chip that derates
the models again counts them twice. The top's own sign-off does so: its 5% derates apply to
the partitions' models too. The models list VDD and VSS as plain input pins with
no arc.

A level's views are written only when the sign-off run in its folder has read exactly
this database, GDS and SDC (checked by checksum, from the run's record). Otherwise the
target fails and names the file, and the last hand-off is left as it was. The pins of the
abstract, the netlist and the three models are compared, and any difference fails the
target.

The manifest also gives that run's verdict. In release 1.1 every level of both revisions
passed (2026-12-27-release-14).

Clocks
------

.. list-table:: Clocks at the top's pins
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - everything but the ring domain, and every partition
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - the ring node and its half of the register bridge

The two clocks are asynchronous. The only paths between them are the register bridge's
toggles and held data, through three-flop synchronizers, and the constraints bound each
crossing to one core period (1 ns, clock latency ignored) with no hold check. Sign-off
times setup with 30 ps of clock uncertainty and hold with 10 ps, with 5% early and late
derates on cells and wires.

Insertion delay
~~~~~~~~~~~~~~~

The figures below are from the databases of release 1.1 as its release run signed them off
(2026-12-27-release-14). The means are the sign-off runs' own per-register arrivals,
averaged here.

.. list-table:: Mean clock arrival at each level's own registers (ps)
   :header-rows: 1

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``oit_bank``
     - ``core_clk``
     - 222.5
     - 163.3
     - 130.5
   * - ``oit_sort``
     - ``core_clk``
     - 276.3
     - 203.7
     - 164.0
   * - ``oit_resolver``, revision A
     - ``core_clk``
     - 548.0
     - 420.3
     - 348.4
   * - ``oit_resolver``, revision B
     - ``core_clk``
     - 547.6
     - 420.1
     - 348.3
   * - ``oit_resolver``, revision A
     - ``ring_clk``
     - 142.3
     - 103.7
     - 82.8
   * - ``oit_resolver``, revision B
     - ``ring_clk``
     - 142.4
     - 103.8
     - 82.9

Sign-off takes each register's arrival midway between its early and late arrival, with the
derates, and counts from the input of the ``BUFx4_ASAP7_75t_R`` that the constraints put
on the clock pin. The top's mean is over the top's own registers. A partition's registers
sit behind their own tree and are not counted. Sign-off's port skew check holds each of the
top's port registers against the mean in that table. In revision A all 590 lie within
43.9 ps of it at SS, and in revision B all 592 within 44.2 ps.

.. list-table:: Spread of register arrivals (ps), late arrivals without derates
   :header-rows: 1

   * - Level
     - Clock
     - Registers
     - SS
     - FF
   * - ``oit_bank``
     - ``core_clk``
     - 2,913
     - 195.5 to 248.5
     - 114.5 to 147.3
   * - ``oit_sort``
     - ``core_clk``
     - 6,153
     - 260.6 to 326.1
     - 152.6 to 195.0
   * - ``oit_resolver``
     - ``core_clk``
     - 1,758
     - 461.8 to 699.7
     - 282.9 to 470.3
   * - ``oit_resolver``
     - ``ring_clk``
     - 100
     - 142.4 to 147.1
     - 82.3 to 85.7

These come from the clock report (``make clock-report``) on revision A's databases in the
same run. The report runs at SS and FF only, so TT has no spread. At the top the late
arrivals' mean is 555.7 ps at SS and 353.1 ps at FF. The partitions' clock pins are reached
at 346.6 ps (``u_sort``) to 419.3 ps (``u_bank3``) at SS, and 217.1 ps (``u_bank0``) to
265.4 ps (``u_bank3``) at FF, 136 to 209 ps before the top's register mean at SS. The clock
report was not run on revision B's top.

In the hand-off, each timing model gives the clock pin's earliest and latest arrival
inside the level as its minimum and maximum clock tree path, and ``LEVEL_clocks.txt``
gives the mean at each corner. Both count from the level's own clock pin with no driving
cell, so the clock file reads lower than the sign-off table above by about the delay of
that buffer.

Resets
------

.. list-table:: Reset pins of the top
   :header-rows: 1

   * - Pin
     - Active
     - Minimum low time
     - Enters
   * - ``core_rst_n``
     - low, asynchronous
     - four ``ring_clk`` periods (40 ns), both clocks running
     - one ``oit_reset_sync`` in each clock domain
   * - ``ring_rst_n``
     - low, asynchronous
     - four ``ring_clk`` periods (40 ns), both clocks running
     - one ``oit_reset_sync`` in each clock domain

A synchronizer takes its domain's logic into reset on the 3rd edge of that domain's clock
after the pin falls (the 4th if its first resample flop goes metastable), and out of
reset on the 5th edge after the pin rises (or the 6th). The 40 ns cover the longest case,
the ring half of the register bridge after a core reset, which acts on the 4th ring edge.
No output changes between clock edges during reset. ``quad_ready``, ``pix_valid`` and
``ring_out_valid`` fall right after the 2nd edge after the pin falls (the 3rd if a resample
flop goes metastable), and a handshake at that edge is the last.

Inside the top, each reset pin is bounded to one core period (1 ns) to its synchronizers,
with no hold check. With ``test_mode`` at 1 the pins bypass the synchronizers and the
tester drives them on the clock, timed like any other shift-mode input.

The partitions take ``core_rst_n`` from the top's clocked core reset. At a partition pin
it is active low and synchronous, and the partition registers it once, so a partition
enters and leaves reset one core cycle after the top's logic. The rules are in
*Painswick-OIT resolver specification*, section Clocks, resets and modes.

Port budgets
------------

Every port of the top is registered inside it, or driven by a register. The budgets below
are what the chip may spend outside the top. Each counts from the mean clock arrival at the
top's own registers at the same corner, as in the first table of insertion delays. For
example, at SS the released top's ``core_clk`` mean is 548.0 ps in revision A (547.6 ps in
revision B), so a quad input with its 400 ps budget must be at its pin 948.0 ps after the
clock edge
(counted, like the mean, from the clock driver's input), and the top keeps the other
600 ps of the period.

.. list-table:: Budgets outside the top
   :header-rows: 1

   * - Ports
     - Functional mode
     - Shift mode
   * - ``quad_*`` inputs
     - 400 ps input delay on ``core_clk``
     - 4.0 ns
   * - ``quad_ready``
     - 600 ps output delay on ``core_clk``
     - 4.0 ns
   * - ``pix_*``
     - 500 ps output delay on ``core_clk``
     - 4.0 ns
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns each way on ``ring_clk``
     - 4.0 ns
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - 400 ps in, 500 ps out, on ``core_clk``
     - 4.0 ns
   * - ``scan_in[13]``, ``scan_out[13]``
     - 4.5 ns each way on ``ring_clk``
     - 4.0 ns
   * - ``scan_en``, ``test_mode``
     - static, 0
     - static, 1
   * - ``core_rst_n``, ``ring_rst_n``
     - asynchronous, see Resets
     - 4.0 ns on both clocks

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with
10 fF. Each partition pin has 700 ps on each side, counted from the mean over that
partition's registers in the same way. The functional budgets are those of
*Painswick-OIT resolver interface*, section Top ports, and the scan pins' are in the top's
constraints.

The handed-off SDC files read the sign-off tool's clock arrival helper, whose
``at_mean_arrival`` sets each port delay against the register nearest the mean. Where that
helper is not at hand, the mean in ``LEVEL_clocks.txt`` plus the delay of the chip's own
clock driver gives nearly the same reference.

Pins and outline
----------------

.. list-table:: Outlines of revision A
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
   * - ``oit_bank``
     - 102.87 x 102.87
     - 100.71 x 100.71
   * - ``oit_sort``
     - 97.74 x 135.54
     - 95.58 x 133.38
   * - ``oit_resolver``
     - 581.04 x 159.348
     - 578.88 x 157.188

North pins are on M5, which runs vertically, and east and
west pins on M4 and M6 in turn, which run horizontally. No level has a pin on its south
edge.

.. list-table:: Pins of the top
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4, M6
     - ``quad_*``, spread evenly from y = 6.0 um over the height less 12 um
   * - East
     - M4, M6
     - ``pix_*``, from y = 4.0 um at a 0.4 um pitch
   * - North
     - M5
     - Each bank's ``scan_in`` and ``scan_out`` straight above the bank's own scan pins
       (16 pins), and in the middle of the edge at a 0.96 um pitch: ``core_clk``,
       ``ring_clk``, both resets, ``ring_in_*``, ``ring_out_*``, ``scan_en``,
       ``test_mode`` and the scan pins of chains 4 to 7, 12 and 13

The bank's scan pins sit above the bank because a bank drives its scan outputs from a
small port buffer, and a wire along the strip would take those outputs past their
functional budget.

.. list-table:: Pins of the bank, as placed at ``u_bank0`` and ``u_bank1``
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - North
     - M5
     - From x = 14.0 um at a 0.96 um pitch: scan, test, reset and clock pins, then 4 um
       further the ``lane_*`` pins at 0.48 um, then after another 4 um
       ``credit_return``, ``ctl_*`` and ``sts_*`` at 0.96 um. The next slot is kept free
       (x = 68.08 um, as the bank's floorplan reports it).
   * - East
     - M4, M6
     - ``ret_valid`` and ``ret_data``, spread evenly between 3 um above the SRAM row and
       1 um below the heads macro

Banks 2 and 3 stand mirrored about the y axis, so at ``u_bank2`` and ``u_bank3`` the return
pins face west, toward the sorter, and the north pins run east to west.

.. list-table:: Pins of the sorter
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4, M6
     - ``ret0_*`` from y = 4.0 um and ``ret1_*`` from y = 48.0 um, at a 0.15 um pitch
   * - East
     - M4, M6
     - ``pix_*`` from y = 2.0 um, ``ret3_*`` from y = 12.0 um and ``ret2_*`` from
       y = 48.0 um, at a 0.15 um pitch
   * - North
     - M5
     - Clock, reset, scan and test pins in the middle of the edge at a 0.96 um pitch

Power
-----

The block has one supply pair, VDD and VSS, always on. A partition carries rails on M1 and
M2 and straps on M5 and M6, and its VDD and VSS pins are its M6 straps. The top adds M7
straps over every partition, joined to each partition M6 pin with M6 to M7 vias, and M8
and M9 straps (2 um wide, a VSS and VDD pair every 6 um) above them. The top's abstract
lists VDD and VSS with the grid's shapes on every layer from M1 to M9.

Sign-off feeds the top on M9 alone, at points that stand for the chip's bumps. Each rail
has 16 um pads on a 50 um grid, VDD pads centred at x = 34.28 + 50i um and VSS pads at
x = 56.08 + 50i um, in rows at y = 14.38, 64.38 and 114.38 um. Each pad feeds every M9
strap of its rail that lies wholly under it, at three points 5 um apart, which gives 234
points on 26 straps for each rail. A bump plan that differs from this needs the IR drop
figures below run again.

The static IR drop limit is 3% of the supply for each rail, with 0.75% in each partition
and 2.25% at the top, because the top carries every partition's current from the bumps.

.. list-table:: Static IR drop (mV) of release 1.1, revision A, summed against 18.9 mV (3% of 0.63 V); the top's share and the sums are estimates
   :header-rows: 1

   * - Partition
     - VDD own
     - VDD at the top
     - VDD sum
     - VSS own
     - VSS at the top
     - VSS sum
   * - ``u_bank0``
     - 3.54
     - 11.39
     - 14.93
     - 3.47
     - 9.16
     - 12.63
   * - ``u_bank1``
     - 3.54
     - 9.21
     - 12.75
     - 3.47
     - 12.13
     - 15.60
   * - ``u_sort``
     - 0.72
     - 0.94
     - 1.67
     - 0.76
     - 1.27
     - 2.03
   * - ``u_bank2``
     - 3.54
     - 12.30
     - 15.84
     - 3.47
     - 7.09
     - 10.57
   * - ``u_bank3``
     - 3.54
     - 12.58
     - 16.12
     - 3.47
     - 10.61
     - 14.08

The figures are from ``make ir-sum`` on the ir runs of the release run 2026-12-27-release-14
(commit 6b90cbf). Revision B's, from ``scripts/ir_sum.py`` on B's bank and top runs of the
same release run with A's sorter, are the same but for the VSS sum at ``u_bank1``, 15.61 mV.
A partition's own drop is its worst pin in its own run (the banks' is the heads macro), and
the top's share is the top's drop at that partition's supply terminal. The top is solved on
the partitions' abstracts, so its share and the sums are estimates. The top's worst is
12.58 mV on VDD at ``u_bank3`` (2.00% of 0.63 V) and the worst sum 16.12 mV (2.56%), also
at ``u_bank3``. The two drops of a sum may lie at different points of the partition. The
power behind these drops, from the sign-off benches of the same run, is 58.0 mW for a bank,
7.3 mW for the sorter and 243.1 mW for the whole top in revision A (58.0 mW and 243.2 mW in
B).

Scan and test
-------------

Every flop is a scan flop with a synchronous reset, except the reset synchronizers' two
flops with asynchronous set and reset, which are on no chain. The flow swaps in the scan
flops after the floorplan and stitches the chains by location after global placement. A
chain holds flops of one clock only and never ends on a synchronizer's first stage. A
partition's chains are reached through the top's scan pins of the same numbers.

.. list-table:: Scan chains at the top
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
     - Flops in each chain
   * - 0, 1
     - ``u_bank0``
     - ``core_clk``
     - 1,456 and 1,457
   * - 2, 3
     - ``u_bank1``
     - ``core_clk``
     - 1,456 and 1,457
   * - 4 to 7
     - ``u_sort``
     - ``core_clk``
     - 1,538 (three chains) and 1,539
   * - 8, 9
     - ``u_bank2``
     - ``core_clk``
     - 1,456 and 1,457
   * - 10, 11
     - ``u_bank3``
     - ``core_clk``
     - 1,456 and 1,457
   * - 12
     - top core logic
     - ``core_clk``
     - 1,754
   * - 13
     - ring node
     - ``ring_clk``
     - 96

The chain lengths are from the scan shift runs (*Scan shift and four-state reset runs*,
section Scan shift simulation). Every scan flop of the kit has only an inverted output, so
a chain with an odd number of flops returns its bits inverted. In release 1.1, shift
simulation passed through all 14 chains of the top and every chain of the bank and the
sorter, in both revisions (2026-12-27-release-14).

.. list-table:: Test controls
   :header-rows: 1

   * - Pin
     - Functional mode
     - Shift mode
     - Effect
   * - ``scan_en``
     - 0
     - 1
     - Every scan flop takes its scan input, and every clock gate is enabled
   * - ``test_mode``
     - 0
     - 1
     - Both reset pins bypass their synchronizers

In shift mode both clocks run at 100 MHz and the tester has 4.0 ns each way on every pin.
Sign-off holds ``scan_en`` and ``test_mode`` constant in each mode and times only these two
modes, functional and shift. The partitions have the same test controls, and their
``test_mode`` pin is not read, because a partition has no reset synchronizer. The scan
rules are those of *Painswick-OIT resolver specification*, section Clock gating and scan.

Revision B
----------

Revision B is A with ECO 1 and then ECO 2, each made as a netlist ECO on a routed database
(``make signoff-b`` builds it all). B's sorter is A's. Its views come from B's own databases
and sign-off runs by ``make handoff-b``, and until those exist the target fails and names the
missing file.

.. list-table:: What differs between A and B
   :header-rows: 1

   * - Level
     - Change in B
     - Seen by the chip
   * - Bank
     - ECO 1 forwards the node pointer and count that A2 has just allocated into the next
       append of the same pixel (42 cells added, one of them a flop, and 5 removed). ECO 2 adds the ``sts_drop`` strobe
       flop, its inverter and output buffer.
     - One more output pin, ``sts_drop``, on the north pin slot that A keeps free
       (x = 68.08 um, M5). The bank's LEF and Liberty change.
   * - Top
     - ECO 2 adds the 12-bit ``DROP_COUNT`` and the tile start flops (14 scan flops on chain
       12) and about 80 logic cells beside the ring node and the input stage.
     - No pin changes. ``DROP_COUNT`` (address 0x04) reads the saturating count of dropped
       fragments of the current tile; in A it is reserved and reads 0. Chain 12 is 14 flops
       longer.

A burst of full quads in which every lane repeats the previous quad's pixel takes one cycle
a quad in B (1,024 cycles for 1,024 quads) and 2,924 cycles in A. B's clock, timing and IR
drop figures are in the README's table for B, from B's sign-off runs.
