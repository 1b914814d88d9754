Second pass: full sign-off of the top, its grid, clock tree and constraints
===========================================================================

The first pass left the top with a partial sign-off run. This pass made the top's first
full ``signoff run``, fixed what it showed in the RTL, the constraints, the power grid and
the clock tree, repaired the sorter's last setup miss on its routed database, and rebuilt
the sorter and the top. Figures name their run in ``runs/runs.csv``.

First full sign-off of the top
------------------------------

``signoff run signoff/oit_resolver.toml --record`` on the routed top of the first pass
(2026-12-23-signoff-1, excerpt in ``reports/oit_resolver-signoff-full1.txt``) passed drc,
lvs, equivalence, crossings, grid, power, coverage and mutants. Beside the misses that the
partial run had shown, gatesim failed in every test three cycles in::

    fail synth/test=workload: fails from seed1: %Error: oit_sort.sv:160: Assertion failed in
         oit_resolver_tb.dut.u_u_sort.g_beat_order[3]

The assertion is right and the design is not at fault. The checks armed after two cycles
of reset, and the reset synchronizer's resample flops, which a gate-level run starts at
random, can give a pulse of up to four cycles before the real reset reaches them. The
banks' walkers still held random state then. The checks now arm after eight cycles of
reset in a row (commit abfd7ae), which is code under ``ifndef SYNTHESIS``: the bank and
sorter netlists synthesise identically apart from source-line attributes, and gatesim on
the same top netlists passed 22 of 22.

Lane registers
--------------

The top's setup miss (-53.7 ps at SS) ran from ``quad_lane_valid[3]`` through the skid
logic into the enable of the lane 3 register's clock gate. The tree clocks that gate about
190 ps ahead of the registers, and the gate stood with its registers 365 um from the quad
pins. A placement that gave the gates' clock pins 160 ps of early latency before the tree
(so that placement and its repair saw the real enable paths) still missed by 68 ps after
the tree. The lane registers now load every cycle (commit dd207fa), because
``near_valid`` already qualifies them for the banks and the north stage; the
specification says that a bank reads lane data only while ``lane_valid`` is 1.

Top power grid
--------------

Sign-off feeds the top from its bumps and gives M7 to M9 0.4 ohm a square, and the banks
draw 58 mW each on 0.011 mm2, about 5 W/mm2. With M8 and M9 straps 1.6 um wide every 25 um
and M7 every 10.8 um, the drop was 6.95% on VDD and 12.4% on VSS, at the banks. The grid
was rebuilt on the placed top and solved with ``analyze_power_grid`` at the bump points of
the sign-off configuration, a scratch script that is not kept (it matched sign-off's first
figures within 0.5 points):

.. list-table:: Static drop on VSS, placed top, bump feed points
   :header-rows: 1

   * - Grid
     - Drop
   * - First pass: M8 and M9 1.6 um every 25 um, M7 pairs every 10.8 um
     - 11.9%
   * - M8 and M9 2 um wide, a pair every 6 um
     - 3.52%
   * - and M7 pairs every 5.4 um
     - 2.36%
   * - and M7 pairs every 2.7 um (kept)
     - 1.55%
   * - Dense M7 only over the partitions, as macro grids
     - 7.30%: pdngen then drops the core grid's M8 to M9 vias over the partitions

Global routing on the kept grid used 0.8% of M7. The bump feed points in the sign-off
configuration are written by ``scripts/flow/bump_sources.py`` from the grid's M9 straps.

Constraints
-----------

In shift mode each reset and test control carries a 4 ns tester budget against each
clock. The register bridge's one-period bound then timed ``ring_rst_n``'s core-clock delay
into the ring reset synchronizer, which read -3.76 ns setup and -3.65 ns recovery. A
control's path against the other domain's clock is now bounded to one shift period;
``signoff --only slack`` on the first routed top cleared both rows. The removal miss on
``core_rst_n`` (-84 ps at SS) is a layout matter: the flow gives the reset pins no hold
check, so three delay cells now stand at each reset pin.

The flow reads ``flow/sdc/oit_resolver_flow.sdc``, which sources the sign-off constraints
and leaves ``scan_en`` and ``test_mode`` untimed, as sign-off holds them. From a zero delay
at 1 GHz they had set the flow's worst paths (-220 ps into the partitions after global
routing).

Clock tree of the top
---------------------

Three changes, each judged on the same placement with global routing's parasitics (a
scratch session) before it went into the flow:

- Leaves are held to 30 um across, and sinks more than 40 um from their tree buffer get a
  buffer of their own: clock pins over 60 ps of slew fell from 10 to 1 at SS.
- The builder joined registers on both sides of the sorter in one branch, whose wire then
  went round the 135 um sorter. Such a register was clocked 300 ps late at FF, and the
  placement read 1,068 hold misses before repair, the worst -279 ps. The registers and
  clock gates on each side of the sorter's centre line now hang on a net of their own,
  driven from the north strip: 185 misses, the worst -74 ps.
- The routed hold repair aims 15 ps past zero at the top, because flat timing of the first
  pass read 345 of the banks' return paths below zero at FF, up to 16 ps worse than the
  top's own run on the banks' views.

Options of the tree builder that were tried and made no difference to the hold misses:
``-obstruction_aware``, ``-sink_clustering_levels 3``, and clusters of 10 sinks within
20 um.

Sorter
------

The sorter's free registers' tree had clustered 27 sinks by load alone, so one leaf
spanned 125 um and gave 86 ps of clock slew. Leaves are now held to 30 um. With a 20 ps
margin on the repair after the tree, the routed sorter still came out 14.7 ps short on 58
endpoints, so the route ECO now repairs setup on the extracted design as well (to 10 ps):
it resized 227 cells, 204 of them by threshold voltage, and rerouted 1,248 nets.

Outcome and what is open
------------------------

The rebuilt sorter routed with setup at +1.5 ps and hold at -1.7 ps in the flow's own
extraction, and has had no sign-off run. The top's second-pass run (commit 3375263) did not
finish: detailed routing ended with 39 markers, 29 of them M6 shorts between supply and
return-bus nets at the edges of the sorter and bank 1, where the new M7 pairs stand
every 2.7 um, and the route ECO then stopped with ORD-2018 while it read its extracted
parasitics. So none of the top's fixes above has a sign-off figure yet, and the top's
recorded run is still the first one. The next pass must clear the M6 shorts at the
partition edges (the grid's M6 to M7 vias over the partitions' edge pins), find the pin
that the ECO's parasitics name wrongly, and then route and sign off the top on the
rebuilt sorter. The endpoint delay cells of commit 7ea5501 were tried only in a scratch
session.
