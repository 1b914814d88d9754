Target checks on the routed levels
==================================

The floorplan and scan targets are held at placement by ``scripts/check_targets.py``.
Once a level is routed, the same script also judges its cells and wiring, and two more
scripts record the clock trees and add the partitions' IR drop to the top's. None of
these figures is measured by ``signoff``. The make targets are in ``targets.mk``.

.. list-table:: Checks of a routed level
   :header-rows: 1

   * - Check
     - Script and make target
     - What is measured
     - Limit
   * - Cell Vt
     - ``check_targets.py``, ``targets-final``
     - Instances of type CORE or CORE_TIE by their Vt suffix, clock tree, hold and repair
       buffers included, taps, fill and decaps left out. Counted by instance, not area.
     - SLVT at most 32% at each level
   * - Signal wires
     - ``check_targets.py``, ``targets-final``
     - Every segment and via of every signal net's routing, special wires too. A via may
       reach down to an M1 pin.
     - Segments on M2 to M6 in a partition, M2 to M7 at the top
   * - Supply wires
     - ``check_targets.py``, ``targets-final``
     - Rails and straps of VDD and VSS. The via stacks and their small fill patches may
       pass the layers in between (M3 and M4), and an SRAM's M4 pin takes its M5 via.
       A partition's supply pins must be on M6.
     - Partitions M1, M2, M5, M6; top M1, M2, M5 to M9
   * - M7 vias on partition pins
     - ``check_targets.py`` at the top, ``targets-final``
     - Each M6 supply pin of every partition, and the M6 to M7 vias of the top's grid that
       land on it. This is the count that DR8 asks for.
     - At least one via on every pin
   * - Clock tree
     - ``clock_report.tcl``, ``clock-report``
     - Per clock at the slow and the fast corner, each in a session of its own: register
       count, min, max and mean late arrival at the register clock pins, skew (max minus
       min), and each macro clock pin's arrival against the registers' mean
     - Recorded only, see below
   * - IR drop sum
     - ``ir_sum.py``, ``ir-sum``
     - Per rail, each partition's worst pin drop plus the top's drop at that partition's
       supply terminal, from signoff's ``ir/NET.voltage.csv`` and the solver's supply in
       ``ir/NET.log``
     - 18.9 mV (3% of the slow corner's 0.63 V)

On a routed database the utilization is still printed but no longer judged, since it is
defined before the clock tree. The channel, strip, pin side, macro and scan checks run as
at placement. The script takes a database for routed when any signal net has a wire.

Bank
----

The bank's ``6_final.odb`` and ``6_final.spef`` from its latest routing were copied to
``build/targets/snap`` before the checks, since the flow was running again. Every target
check passed. An earlier routing of the bank, the one that signoff's ir run below read,
gave 8,140 logic cells at 11.6% SLVT and 52.0 ps of skew at the slow corner, and passed
too.

.. code-block:: text

   oit_bank: .../6_final.odb (routed)
     utilization   46.1% (1665 um2 of cells, 3186 um2 of macros, core 102.60 x 102.60 um)
                   utilization is judged on the placed database only
     slvt          11.1% of 8521 logic cells (LVT 4290, RVT 3287, SLVT 944)
     wires         8693 of 8728 signal nets routed, on M2 M3 M4 M5 M6
     supply        straps and rails on M1 M2 M5 M6
   oit_bank: PASS floorplan, scan, cell and wiring targets, 0 failures

The 35 signal nets without wires each have a single pin: 34 unused read outputs of the
heads macro (``heads_read_data[15]`` and on) and the bank's ``test_mode`` port, which
drives nothing. Opens are left to signoff's routing check.

.. list-table:: Bank clock tree, late arrivals without derates (ps)
   :header-rows: 1

   * - Database
     - Corner
     - Registers
     - Min
     - Max
     - Mean
     - Skew
     - SRAM clock pins against the mean
   * - ``4_cts.odb``, placement estimate
     - slow
     - 2,913
     - 238.5
     - 294.7
     - 260.1
     - 56.2
     - -15.4 to -9.6
   * - ``6_final.odb`` with its SPEF
     - slow
     - 2,913
     - 201.4
     - 255.4
     - 228.3
     - 54.0
     - -29.9 to -18.2
   * - ``4_cts.odb``, placement estimate
     - fast
     - 2,913
     - 148.3
     - 184.2
     - 158.8
     - 35.9
     - -8.0 to +2.8
   * - ``6_final.odb`` with its SPEF
     - fast
     - 2,913
     - 117.7
     - 152.9
     - 133.5
     - 35.2
     - -15.4 to -5.8

The SRAMs were placed about 10 ps before the registers' mean on the placement estimate, as
the clock tree hook aims. With extracted wires they come 18 to 30 ps early at the slow
corner, so the estimate the hook works from is optimistic for the long SRAM clock wires.
This costs setup on the SRAM outputs and helps hold on their inputs.

Signoff's ir run on the earlier routing of the bank wrote its voltage files at the
typical corner's 0.70 V. Read by ``ir_sum.py``, the bank's worst pin drops 3.59 mV on VDD
and 3.69 mV on VSS, both at ``u_heads/u_macro``.

Sorter and top
--------------

The sorter was being routed and the top not yet, so only the sorter's clock tree was
recorded, from ``4_cts.odb`` with wires estimated from placement: 6,153 registers, skew
67.3 ps (292.2 to 359.5 ps) at the slow corner and 59.9 ps (173.7 to 233.6 ps) at the
fast corner.

The M7 via count was taken on the top's placed database, whose grid is built with the
floorplan. Every one of the 202 partition M6 supply pins takes an M7 via, with 1,951 vias
on them (19 per rail on each bank, 25 per rail on the sorter).

Checks seen failing
-------------------

``make targets-fault`` builds each bad input and expects the named failure.

.. list-table:: Faults on the bank's routed database and on the clock and IR inputs
   :header-rows: 1

   * - Input
     - Fault
     - Result
   * - Bank, ``tests/faults/bad_routing.py``
     - Logic cells swapped to SLVT until 2,898 of 8,521 are (34%)
     - ``FAIL slvt: 34.0% of the logic cells are SLVT, above 32%``
   * - Bank, same database
     - A 5 um M8 segment appended to net ``_000_``
     - ``FAIL wires: _000_ has wires on M8, outside M2 to M6``
   * - Bank, same database
     - An M4 strap on VDD
     - ``FAIL supply: VDD has supply wires on M4, not only M1 M2 M5 M6``
   * - Bank clock report
     - SPEF missing
     - ``FAIL clock report: no file build/targets/fault/missing.spef``
   * - IR files, ``tests/faults/bad_ir.py``
     - The bank's worst VDD pin set 19 mV below the supply
     - ``FAIL VDD: u_bank0 drops 19.00 mV inside and 2.91 mV at the top, 21.91 mV in
       all, over 18.9 mV``
   * - IR files
     - The sorter's VSS voltage file removed
     - ``FAIL no file .../oit_sort/ir/VSS.voltage.csv``
   * - IR files
     - The last row of the top's VDD file cut short
     - ``FAIL .../oit_resolver/ir/VDD.voltage.csv line 13250: ...``

The IR faults were run on the bank's real ir files beside made-up sorter and top files,
written by ``analyze_power_grid`` on the placed databases with a flat 2 uW on each cell
and 20 mW on each partition, and their drops scaled to 30%. Those files served only to
exercise the script and are not committed, and the fault figures above come from them. On a copy of the top's placed database with one wire added, so that it counts as
routed, the same fault script also took the M7 vias off one M6 pin of ``u_bank0``:
``FAIL vias: 18 of the 19 M6 VDD pins of u_bank0 take an M7 via``. The placed-stage
check in ``make test-targets`` gives the same figures as before (its first line now
names the stage), and still fails on the bad bank of ``tests/faults/bad_floorplan.py``.

Open and unchecked
------------------

- ``targets-final``, ``clock-report`` and the top half of ``targets-fault`` wait for the
  sorter's and the top's ``6_final.odb``. ``ir-sum`` waits for signoff's ir runs of the
  sorter and the top. Until then these targets fail, naming the missing file.
- The specification sets no limit on clock skew or insertion delay, so the clock report
  records them and fails only when it cannot run.
- Insertion delay counts from the clock port, with its driving cell. At the top, a
  partition's clock pin shows the top's arrival only, and the partition's own tree is
  left out.
- The solver gives one voltage per instance terminal. For a partition at the top this is
  the node behind all of its pin contacts, not the pin nearest the partition's worst cell,
  so the sum adds two worst cases that may lie apart.
- The limit of 18.9 mV takes 3% of the slow corner's supply, while signoff solves at the
  typical corner's 0.70 V, where 3% would be 21 mV.
