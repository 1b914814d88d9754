First pass to GDS
=================

Every level was taken from its placed database through the clock tree, global and
detailed routing, hold repair on the routed design, fill and GDS (``make bank-final``,
``make sort-final``, ``make top-final``), and each partition through the full
``signoff run`` in both modes at SS, TT and FF. The partitions ran on the flow of commit
4aaf7fd, and the top on the same flow with the partitions' views written from their
routed databases, one corner a session and without the SDC's driving cell.

.. list-table:: Sign-off of the routed partitions (``signoff run NAME --record``)
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold (worst corner)
     - Clock skew
     - IR drop
     - DRC
     - Cells
   * - Bank
     - SIGNOFF PASS
     - +50.0 ps
     - +0.3 ps (FF)
     - 54 ps
     - 0.53%
     - 0
     - 8,521
   * - Sorter
     - FAIL on slack and clock slew
     - -16.1 ps, 117 endpoints
     - -12.6 ps (SS), one scan input
     - 48 ps
     - 0.12%
     - 0
     - 52,537

Bank
----

The bank needed four routed runs before it passed. The first sign-off found the SRAM
clock buffers named like their nets, which no Verilog reader accepts, and unbuffered scan
ports, whose inputs missed hold with nothing for repair to work on. The first buffering of
the scan outputs moved the port to a new net and left the old one with the port's name,
which the netlist writer then joined to the port: a loop through ``scan_out[0]`` that
changed the colour path in gate-level simulation (1,024 gather registers differed in
equivalence). With the port kept on its net, gatesim and equivalence passed, and only
hold at FF was left, 27 endpoints with the worst at -3.2 ps::

    fail hold/func/FF: -0.003213 ns (at least 0), u_gather/g_half[1].g_position[7].fragment[29]$_DFF_P_/QN
         to u_gather/g_half[1].g_position[2].fragment[27]$_DFF_P_/SI; 27 of 6323 endpoints miss

The hold repair after detailed routing (``flow/scripts/route_eco.tcl``) extracts the
routed design, repairs hold with a 3 ps margin and routes the touched nets again. Its first
version extracted in the routing session, which drops the router's patches, and the second
routing then left 642 corner-spacing errors on M2 to M4 and three wires missing from the
GDS. With extraction on a copy in a session of its own the bank read -5.7 ps before the
repair and -0.1 ps after it in our extraction, and +0.3 ps at FF in sign-off::

    SIGNOFF PASS oit_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Sorter
------

The sorter routed with no DRC violation and passes every check but two. Setup misses by
16.1 ps at SS on the path from a return-bus valid flag into the network's first stage,
which global routing's repair had brought from -21 ps. One scan input misses hold at SS
by 12.6 ps (``scan_in[2]`` to ``u_input.g_bus[3].held[161]``). The repair before routing
stopped at that endpoint in every pass (its slack did not move in 90 iterations), and the
repair after routing likewise, so it needs a delay inserted on that pin by hand. The
pixel counter's 13 flops sit under one clock gate with no buffer below it, and their clock
pins read 85.8 ps of slew at TT against the 60 ps limit. All three are listed in
signoff/pending.

Top
---

With the views now written by our own script, the top's placement meets timing at SS
after the repair that follows detailed placement (WNS 0, TNS 0 in
``3_place_repair.rpt``), both on the routed partitions' views and on the placed views that
CI uses. The -402 ps of the first placement came from the flow's own abstracts, which
carried a 625 ps clock tree path and the SDC's driving cell. Which of the two made the
difference was not separated.
The top's clock tree balanced its own flops against the partitions' insertion delay
(165 to 254 ps at SS in the bank's view) with a chain of twelve delay buffers ahead of its
register tree. In the flow the top's worst paths after the tree and after global routing
(-103 ps and -144 ps) start at ``scan_en``, whose input delay the flow SDC gives against
both clocks, so that it is timed as a crossing from the ring clock into core registers.
Sign-off holds ``scan_en`` by case analysis in both modes, so those paths do not exist
there. Global routing had no overflow (9.6% of the resources in use), and detailed
routing ended with two router violations. The hold repair after routing took the top from
-29.4 ps to -15.2 ps in our extraction and then stopped on the scan and quad inputs. The
first GDS merge stopped because the partitions' layouts were not given to it; with
``ADDITIONAL_GDS`` set (commit d0a9c87) the top's GDS holds both.

A partial sign-off run of the top (``--only slack,clocks,electrical,grid,ir,placement,
parasitics``) passed placement, parasitics and grid, and failed the rest::

    fail setup/func/SS: -0.053741 ns, quad_lane_valid[3] to u_input.g_near[3].u_gate.u_icg/ENA; 12 of 4935 endpoints miss
    fail hold/func/FF: -0.016935 ns, quad_pixel[11] to u_input.skid_entry[1][56]$_DFF_P_/D; 20 of 4933 endpoints miss
    fail slew/func/TT: 352.17 ps (at most 60), u_pixel_out.second_valid$_SDFF_PN0_/CLK; 34 of 1856 pins over
    fail drop/VDD: 6.9476 % (at most 2.25), 48.6 mV at u_bank2 (407.532, 62.481)
    fail drop/VSS: 12.411 % (at most 2.25), 86.9 mV at u_bank0 (64.332, 62.097)

The IR figures are the ones to read first: the flow's own analysis, fed over all of the
top straps, read 2.2%, and with the bump points of the sign-off configuration the drop
is three to six times the top's share, largest at the banks, so the feed points, the M8
and M9 straps or the partitions' joins to M7 need a look. The clock slew sits in the pixel
output stage, where a gated branch drives its flops without a buffer, as in the sorter's
pixel counter. The reset pins fail in shift mode, where the 4 ns tester budget and the
10 ns clock meet the reset bypass. DRC, LVS, gatesim, equivalence and crossings of the top,
the flat timing across the levels and the summed IR drop were not run in this pass.

Own checks
----------

The scan shift simulation passed every chain of the routed bank and sorter
(``make scan-shift-bank scan-shift-sort``), and the four-state run passed
(``make four-state``, ``quad_ready`` rising 133 cycles after the reset ends). The target
checks passed on the routed bank (runs/target-checks.rst).
